# pme_mesh, the top level with four grid_engine instances
include = "signoff/pme_mesh.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pme_mesh/synth.v"
odb = "build/pme_mesh/final.odb"
gds = "build/pme_mesh/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_mesh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_mesh.sdc"]

[[macro]]
name = "grid_engine"
lef = "build/grid_engine/grid_engine.lef"
gds = "build/grid_engine/final.gds"
lib = { slow = "build/grid_engine/grid_engine_SS.lib", fast = "build/grid_engine/grid_engine_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
