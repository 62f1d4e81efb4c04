# grid_engine, the hardened partition
include = "signoff/grid_engine.limits.toml"
design = "designs/grid_engine.json"

[files]
synth = "build/grid_engine/synth.v"
odb = "build/grid_engine/final.odb"
gds = "build/grid_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grid_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grid_engine.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
