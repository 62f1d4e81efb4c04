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

# Scan ports in functional mode, and every port in scan shift, where the
# tightest functional budget is kept for all of them. These are the project's
# own budgets: the specification leaves scan timing to the design.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[macro]]
name = "grid_engine"
lef = "build/grid_engine/grid_engine.lef"
gds = "build/grid_engine/final.gds"
lib = { slow = "build/grid_engine/grid_engine_SS.lib", typical = "build/grid_engine/grid_engine_TT.lib", fast = "build/grid_engine/grid_engine_FF.lib" }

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
