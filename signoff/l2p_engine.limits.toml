# Buckthorn-L2P targets
kind = "block"
kit = "asap7"

# twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# crossings and asynchronous inputs, in every mode
[timing]
max_delay_ns = 1.25

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# core clock, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AXI4 manager
[[timing.port]]
name = "m_axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# commit and lookup
[[timing.port]]
name = ["commit_*", "lookup_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# relocation
[[timing.port]]
name = "relocation_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan, half the period of its clock
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# macro power for the IR analysis
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0
fakeregfile_128x64 = 1.2
fakeram7_128x64 = 1.2

# hit latency and throughput from the sustained run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_lookup_cycles_per_op"
max = 1.0

[[goal]]
figure = "bench_commit_cycles_per_op"
max = 2.0

# outline fixed at RTL freeze: die 238.626 x 150.93 um, core at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 36016

# power on the sustained workload at TT, release 3.0: 10% below release 2.2's 54.35 mW
[[goal]]
figure = "power_mw"
max = 48.9
