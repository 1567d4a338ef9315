# LPDDR4X-3733 grade: the core clock at 1.070 ns, the period the layout is built and closed at
# The bump feed points are generated from the final DEF by scripts/bump_sources.py
include = ["signoff/l2p_engine_3733.limits.toml", "signoff/l2p_engine.bumps.toml"]
design = "design.json"

[files]
synth = "build/l2p_engine/synth/l2p_engine.v"
def = "build/l2p_engine/final/l2p_engine.def"
gds = "build/l2p_engine/final/l2p_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2p_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_engine_shift.sdc"]

# SRAM simulation models; the kit ships none that fits these macros
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan and stitched after global placement"

# Port bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["commit_data[43]", "commit_data[44]", "commit_data[45]", "commit_data[46]", "commit_data[47]", "commit_data[48]", "commit_data[49]", "commit_data[50]", "commit_data[51]", "commit_data[52]", "commit_data[53]", "commit_data[54]", "commit_data[55]", "relocation_data[116]", "relocation_data[117]", "relocation_data[118]", "relocation_data[119]", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "reserved request fields that the interface document says are ignored, and the low bit of the AXI responses, since only SLVERR and DECERR (bit 1) count as failures"

# Every write is one beat, so WLAST is always high
[[allow]]
what = "constant_output"
names = ["m_axi_wlast"]
reason = "every AXI write of the block is a single beat, so WLAST is held high as AXI4 requires"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "ring_rst_n"]
reason = "each reset input asserts asynchronously and is released through its own synchronizer in its domain"

# Handshake levels of the register node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_request_q", "u_ring_node.core_side_reset_q", "u_ring_node.ring_hold_q"]
reason = "reset and hold levels exchanged by the ring and core halves of the register node, each through a two-flop synchronizer"

# Pointers of the two register FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_write_queue.write_gray", "u_ring_node.u_write_queue.read_gray", "u_ring_node.u_update_queue.write_gray", "u_ring_node.u_update_queue.read_gray"]
gated_by = ["u_ring_node.u_ring_hold_sync.stage2", "u_ring_node.core_hold_q", "u_ring_node.core_pending", "u_ring_node.u_core_holding_sync.stage2", "u_ring_node.ring_hold_q"]
reason = "Gray-coded FIFO pointers, which change by one bit a step, through two-flop synchronizers; both sides are cleared together while either domain is held in reset, each side by registers of its own clock"

# Words of the two register FIFOs
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_write_queue.words", "u_ring_node.u_update_queue.words"]
reason = "a FIFO word is read only after the synchronized write pointer shows it, and stays unchanged until the synchronized read pointer passes it"

# Hand-off views, committed and written again by make views before every sign-off
[[rebuilt]]
committed = "views/l2p_engine.lef"
built = "build/l2p_engine/views/l2p_engine.lef"

[[rebuilt]]
committed = "views/l2p_engine_*.lib"
built = "build/l2p_engine/views/l2p_engine_*.lib"
