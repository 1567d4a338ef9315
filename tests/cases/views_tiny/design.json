{
  "top": "tiny",
  "clocks": [
    {"port": "clk", "period_ns": 1.0}
  ]
}
