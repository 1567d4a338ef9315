{
  "top": "l2p_engine",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/wrappers/l2p_sync.sv",
    "rtl/wrappers/l2p_reset_sync.sv",
    "rtl/wrappers/l2p_async_fifo.sv",
    "rtl/wrappers/l2p_sram_64x256.sv",
    "rtl/wrappers/l2p_sram_256x32.sv",
    "rtl/wrappers/l2p_sram_256x64.sv",
    "rtl/wrappers/l2p_sram_128x64.sv",
    "rtl/wrappers/l2p_regfile_128x64.sv",
    "rtl/l2p_reset_control.sv",
    "rtl/l2p_axi_manager.sv",
    "rtl/l2p_ring_node.sv",
    "rtl/l2p_live_counters.sv",
    "rtl/l2p_journal.sv",
    "rtl/l2p_config_regs.sv",
    "rtl/l2p_packer.sv",
    "rtl/l2p_commit.sv",
    "rtl/l2p_inflight.sv",
    "rtl/l2p_map_cache.sv",
    "rtl/l2p_intake.sv",
    "rtl/l2p_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.07,
      "target_ns": 1.07
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2p_engine_tb",
    "files": [
      "tb/l2p_ref_model.sv",
      "tb/l2p_request_queue.sv",
      "tb/l2p_axi_memory.sv",
      "tb/l2p_axi_checker.sv",
      "tb/l2p_ring_master.sv",
      "tb/l2p_handshake_checker.sv",
      "tb/l2p_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=pages",
      "+test=errors",
      "+test=flush",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2p_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/l2p_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commit_cycles_per_op",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Buckthorn-L2P block implementation specification"
    ]
  }
}
