include = "signoff/l2p_engine.limits.toml"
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
