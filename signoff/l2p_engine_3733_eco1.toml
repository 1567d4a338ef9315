# Release 2.2, LPDDR4X-3733 grade: STATUS [6] made in the spare cells of release 2.1, in metal only,
# and judged against 2.1's final layout. The patched RTL and bench are copies in the build folder, which
# the design description names. The bump feed points are those of the release.
include = ["signoff/l2p_engine_3733_eco1.limits.toml", "signoff/l2p_engine.bumps.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/l2p_engine.v"
def = "build/eco1/final/l2p_engine.def"
gds = "build/eco1/final/l2p_engine.gds"

# Release 2.1's final layout, rebuilt by the flow and held to its committed digests: a metal-only change
[frozen]
start = "build/eco1/start/l2p_engine.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 2.2 changes metal and vias only, in the spare cells that release 2.1 placed"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
gated_by = ["u_ring_node.u_ring_hold_sync.stage2", "u_ring_node.core_hold_q", "u_ring_node.core_pending", "u_ring_node.u_core_request_sync.stage2", "u_ring_node.u_core_holding_sync.stage2", "u_ring_node.u_ring_reset_sync.stages"]
reason = "Gray-coded FIFO pointers, which change by one bit a step, through two-flop synchronizers; both sides are cleared together while either domain is held in reset"

# Words of the two register FIFOs
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_write_queue.words", "u_ring_node.u_update_queue.words"]
reason = "a FIFO word is read only after the synchronized write pointer shows it, and stays unchanged until the synchronized read pointer passes it"

# Hand-off views of the change, committed and written again by make eco-views before every sign-off
[[rebuilt]]
committed = "views/eco1/l2p_engine.lef"
built = "build/eco1/views/l2p_engine.lef"

[[rebuilt]]
committed = "views/eco1/l2p_engine_*.lib"
built = "build/eco1/views/l2p_engine_*.lib"
