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

# Yosys writes the indexed part-select store of centre_sum as a part-select
# that starts at a negative offset, and Verilator reads that as zero. The
# module as Yosys reads it then drops partials 1 to 19 of every atom, and
# every run fails with no mutant on (Icarus gives the right sums from the
# same netlist), so it is simulated as written.
[[mutants.keep]]
module = "centre_sum"
reason = "Verilator misreads the negative-offset part-select that Yosys writes for its indexed store, so its Yosys netlist fails every run with no mutant on"

# The top is fed from the chip's bumps on M9, one VDD and one VSS feed per
# 50 um in each direction, not along every strap.
[power]
# Bump feed points: written by scripts/bump_sources.py from the top's DEF, do not edit
sources.VDD = [["M9", 9.280, 18.871], ["M9", 9.280, 20.471], ["M9", 9.280, 22.071], ["M9", 9.280, 23.671], ["M9", 9.280, 25.271], ["M9", 9.280, 26.871], ["M9", 9.280, 28.471], ["M9", 9.280, 30.071], ["M9", 9.280, 31.671], ["M9", 9.280, 33.271], ["M9", 9.280, 68.871], ["M9", 9.280, 70.471], ["M9", 9.280, 72.071], ["M9", 9.280, 73.671], ["M9", 9.280, 75.271], ["M9", 9.280, 76.871], ["M9", 9.280, 78.471], ["M9", 9.280, 80.071], ["M9", 9.280, 81.671], ["M9", 9.280, 83.271], ["M9", 9.280, 118.871], ["M9", 9.280, 120.471], ["M9", 9.280, 122.071], ["M9", 9.280, 123.671], ["M9", 9.280, 125.271], ["M9", 9.280, 126.871], ["M9", 9.280, 128.471], ["M9", 9.280, 130.071], ["M9", 9.280, 131.671], ["M9", 9.280, 133.271], ["M9", 9.280, 168.871], ["M9", 9.280, 170.471], ["M9", 9.280, 172.071], ["M9", 9.280, 173.671], ["M9", 9.280, 175.271], ["M9", 9.280, 176.871], ["M9", 9.280, 178.471], ["M9", 9.280, 180.071], ["M9", 9.280, 181.671], ["M9", 9.280, 183.271], ["M9", 9.280, 218.871], ["M9", 9.280, 220.471], ["M9", 9.280, 222.071], ["M9", 9.280, 223.671], ["M9", 9.280, 225.271], ["M9", 9.280, 226.871], ["M9", 9.280, 228.471], ["M9", 9.280, 230.071], ["M9", 9.280, 231.671], ["M9", 9.280, 233.271], ["M9", 9.280, 268.871], ["M9", 9.280, 270.471], ["M9", 9.280, 272.071], ["M9", 9.280, 273.671], ["M9", 9.280, 275.271], ["M9", 9.280, 276.871], ["M9", 9.280, 278.471], ["M9", 9.280, 280.071], ["M9", 9.280, 281.671], ["M9", 9.280, 283.271], ["M9", 59.280, 18.871], ["M9", 59.280, 20.471], ["M9", 59.280, 22.071], ["M9", 59.280, 23.671], ["M9", 59.280, 25.271], ["M9", 59.280, 26.871], ["M9", 59.280, 28.471], ["M9", 59.280, 30.071], ["M9", 59.280, 31.671], ["M9", 59.280, 33.271], ["M9", 59.280, 68.871], ["M9", 59.280, 70.471], ["M9", 59.280, 72.071], ["M9", 59.280, 73.671], ["M9", 59.280, 75.271], ["M9", 59.280, 76.871], ["M9", 59.280, 78.471], ["M9", 59.280, 80.071], ["M9", 59.280, 81.671], ["M9", 59.280, 83.271], ["M9", 59.280, 118.871], ["M9", 59.280, 120.471], ["M9", 59.280, 122.071], ["M9", 59.280, 123.671], ["M9", 59.280, 125.271], ["M9", 59.280, 126.871], ["M9", 59.280, 128.471], ["M9", 59.280, 130.071], ["M9", 59.280, 131.671], ["M9", 59.280, 133.271], ["M9", 59.280, 168.871], ["M9", 59.280, 170.471], ["M9", 59.280, 172.071], ["M9", 59.280, 173.671], ["M9", 59.280, 175.271], ["M9", 59.280, 176.871], ["M9", 59.280, 178.471], ["M9", 59.280, 180.071], ["M9", 59.280, 181.671], ["M9", 59.280, 183.271], ["M9", 59.280, 218.871], ["M9", 59.280, 220.471], ["M9", 59.280, 222.071], ["M9", 59.280, 223.671], ["M9", 59.280, 225.271], ["M9", 59.280, 226.871], ["M9", 59.280, 228.471], ["M9", 59.280, 230.071], ["M9", 59.280, 231.671], ["M9", 59.280, 233.271], ["M9", 59.280, 268.871], ["M9", 59.280, 270.471], ["M9", 59.280, 272.071], ["M9", 59.280, 273.671], ["M9", 59.280, 275.271], ["M9", 59.280, 276.871], ["M9", 59.280, 278.471], ["M9", 59.280, 280.071], ["M9", 59.280, 281.671], ["M9", 59.280, 283.271], ["M9", 109.280, 18.871], ["M9", 109.280, 20.471], ["M9", 109.280, 22.071], ["M9", 109.280, 23.671], ["M9", 109.280, 25.271], ["M9", 109.280, 26.871], ["M9", 109.280, 28.471], ["M9", 109.280, 30.071], ["M9", 109.280, 31.671], ["M9", 109.280, 33.271], ["M9", 109.280, 68.871], ["M9", 109.280, 70.471], ["M9", 109.280, 72.071], ["M9", 109.280, 73.671], ["M9", 109.280, 75.271], ["M9", 109.280, 76.871], ["M9", 109.280, 78.471], ["M9", 109.280, 80.071], ["M9", 109.280, 81.671], ["M9", 109.280, 83.271], ["M9", 109.280, 118.871], ["M9", 109.280, 120.471], ["M9", 109.280, 122.071], ["M9", 109.280, 123.671], ["M9", 109.280, 125.271], ["M9", 109.280, 126.871], ["M9", 109.280, 128.471], ["M9", 109.280, 130.071], ["M9", 109.280, 131.671], ["M9", 109.280, 133.271], ["M9", 109.280, 168.871], ["M9", 109.280, 170.471], ["M9", 109.280, 172.071], ["M9", 109.280, 173.671], ["M9", 109.280, 175.271], ["M9", 109.280, 176.871], ["M9", 109.280, 178.471], ["M9", 109.280, 180.071], ["M9", 109.280, 181.671], ["M9", 109.280, 183.271], ["M9", 109.280, 218.871], ["M9", 109.280, 220.471], ["M9", 109.280, 222.071], ["M9", 109.280, 223.671], ["M9", 109.280, 225.271], ["M9", 109.280, 226.871], ["M9", 109.280, 228.471], ["M9", 109.280, 230.071], ["M9", 109.280, 231.671], ["M9", 109.280, 233.271], ["M9", 109.280, 268.871], ["M9", 109.280, 270.471], ["M9", 109.280, 272.071], ["M9", 109.280, 273.671], ["M9", 109.280, 275.271], ["M9", 109.280, 276.871], ["M9", 109.280, 278.471], ["M9", 109.280, 280.071], ["M9", 109.280, 281.671], ["M9", 109.280, 283.271], ["M9", 159.280, 18.871], ["M9", 159.280, 20.471], ["M9", 159.280, 22.071], ["M9", 159.280, 23.671], ["M9", 159.280, 25.271], ["M9", 159.280, 26.871], ["M9", 159.280, 28.471], ["M9", 159.280, 30.071], ["M9", 159.280, 31.671], ["M9", 159.280, 33.271], ["M9", 159.280, 68.871], ["M9", 159.280, 70.471], ["M9", 159.280, 72.071], ["M9", 159.280, 73.671], ["M9", 159.280, 75.271], ["M9", 159.280, 76.871], ["M9", 159.280, 78.471], ["M9", 159.280, 80.071], ["M9", 159.280, 81.671], ["M9", 159.280, 83.271], ["M9", 159.280, 118.871], ["M9", 159.280, 120.471], ["M9", 159.280, 122.071], ["M9", 159.280, 123.671], ["M9", 159.280, 125.271], ["M9", 159.280, 126.871], ["M9", 159.280, 128.471], ["M9", 159.280, 130.071], ["M9", 159.280, 131.671], ["M9", 159.280, 133.271], ["M9", 159.280, 168.871], ["M9", 159.280, 170.471], ["M9", 159.280, 172.071], ["M9", 159.280, 173.671], ["M9", 159.280, 175.271], ["M9", 159.280, 176.871], ["M9", 159.280, 178.471], ["M9", 159.280, 180.071], ["M9", 159.280, 181.671], ["M9", 159.280, 183.271], ["M9", 159.280, 218.871], ["M9", 159.280, 220.471], ["M9", 159.280, 222.071], ["M9", 159.280, 223.671], ["M9", 159.280, 225.271], ["M9", 159.280, 226.871], ["M9", 159.280, 228.471], ["M9", 159.280, 230.071], ["M9", 159.280, 231.671], ["M9", 159.280, 233.271], ["M9", 159.280, 268.871], ["M9", 159.280, 270.471], ["M9", 159.280, 272.071], ["M9", 159.280, 273.671], ["M9", 159.280, 275.271], ["M9", 159.280, 276.871], ["M9", 159.280, 278.471], ["M9", 159.280, 280.071], ["M9", 159.280, 281.671], ["M9", 159.280, 283.271], ["M9", 209.280, 18.871], ["M9", 209.280, 20.471], ["M9", 209.280, 22.071], ["M9", 209.280, 23.671], ["M9", 209.280, 25.271], ["M9", 209.280, 26.871], ["M9", 209.280, 28.471], ["M9", 209.280, 30.071], ["M9", 209.280, 31.671], ["M9", 209.280, 33.271], ["M9", 209.280, 68.871], ["M9", 209.280, 70.471], ["M9", 209.280, 72.071], ["M9", 209.280, 73.671], ["M9", 209.280, 75.271], ["M9", 209.280, 76.871], ["M9", 209.280, 78.471], ["M9", 209.280, 80.071], ["M9", 209.280, 81.671], ["M9", 209.280, 83.271], ["M9", 209.280, 118.871], ["M9", 209.280, 120.471], ["M9", 209.280, 122.071], ["M9", 209.280, 123.671], ["M9", 209.280, 125.271], ["M9", 209.280, 126.871], ["M9", 209.280, 128.471], ["M9", 209.280, 130.071], ["M9", 209.280, 131.671], ["M9", 209.280, 133.271], ["M9", 209.280, 168.871], ["M9", 209.280, 170.471], ["M9", 209.280, 172.071], ["M9", 209.280, 173.671], ["M9", 209.280, 175.271], ["M9", 209.280, 176.871], ["M9", 209.280, 178.471], ["M9", 209.280, 180.071], ["M9", 209.280, 181.671], ["M9", 209.280, 183.271], ["M9", 209.280, 218.871], ["M9", 209.280, 220.471], ["M9", 209.280, 222.071], ["M9", 209.280, 223.671], ["M9", 209.280, 225.271], ["M9", 209.280, 226.871], ["M9", 209.280, 228.471], ["M9", 209.280, 230.071], ["M9", 209.280, 231.671], ["M9", 209.280, 233.271], ["M9", 209.280, 268.871], ["M9", 209.280, 270.471], ["M9", 209.280, 272.071], ["M9", 209.280, 273.671], ["M9", 209.280, 275.271], ["M9", 209.280, 276.871], ["M9", 209.280, 278.471], ["M9", 209.280, 280.071], ["M9", 209.280, 281.671], ["M9", 209.280, 283.271], ["M9", 259.280, 18.871], ["M9", 259.280, 20.471], ["M9", 259.280, 22.071], ["M9", 259.280, 23.671], ["M9", 259.280, 25.271], ["M9", 259.280, 26.871], ["M9", 259.280, 28.471], ["M9", 259.280, 30.071], ["M9", 259.280, 31.671], ["M9", 259.280, 33.271], ["M9", 259.280, 68.871], ["M9", 259.280, 70.471], ["M9", 259.280, 72.071], ["M9", 259.280, 73.671], ["M9", 259.280, 75.271], ["M9", 259.280, 76.871], ["M9", 259.280, 78.471], ["M9", 259.280, 80.071], ["M9", 259.280, 81.671], ["M9", 259.280, 83.271], ["M9", 259.280, 118.871], ["M9", 259.280, 120.471], ["M9", 259.280, 122.071], ["M9", 259.280, 123.671], ["M9", 259.280, 125.271], ["M9", 259.280, 126.871], ["M9", 259.280, 128.471], ["M9", 259.280, 130.071], ["M9", 259.280, 131.671], ["M9", 259.280, 133.271], ["M9", 259.280, 168.871], ["M9", 259.280, 170.471], ["M9", 259.280, 172.071], ["M9", 259.280, 173.671], ["M9", 259.280, 175.271], ["M9", 259.280, 176.871], ["M9", 259.280, 178.471], ["M9", 259.280, 180.071], ["M9", 259.280, 181.671], ["M9", 259.280, 183.271], ["M9", 259.280, 218.871], ["M9", 259.280, 220.471], ["M9", 259.280, 222.071], ["M9", 259.280, 223.671], ["M9", 259.280, 225.271], ["M9", 259.280, 226.871], ["M9", 259.280, 228.471], ["M9", 259.280, 230.071], ["M9", 259.280, 231.671], ["M9", 259.280, 233.271], ["M9", 259.280, 268.871], ["M9", 259.280, 270.471], ["M9", 259.280, 272.071], ["M9", 259.280, 273.671], ["M9", 259.280, 275.271], ["M9", 259.280, 276.871], ["M9", 259.280, 278.471], ["M9", 259.280, 280.071], ["M9", 259.280, 281.671], ["M9", 259.280, 283.271], ["M9", 309.280, 18.871], ["M9", 309.280, 20.471], ["M9", 309.280, 22.071], ["M9", 309.280, 23.671], ["M9", 309.280, 25.271], ["M9", 309.280, 26.871], ["M9", 309.280, 28.471], ["M9", 309.280, 30.071], ["M9", 309.280, 31.671], ["M9", 309.280, 33.271], ["M9", 309.280, 68.871], ["M9", 309.280, 70.471], ["M9", 309.280, 72.071], ["M9", 309.280, 73.671], ["M9", 309.280, 75.271], ["M9", 309.280, 76.871], ["M9", 309.280, 78.471], ["M9", 309.280, 80.071], ["M9", 309.280, 81.671], ["M9", 309.280, 83.271], ["M9", 309.280, 118.871], ["M9", 309.280, 120.471], ["M9", 309.280, 122.071], ["M9", 309.280, 123.671], ["M9", 309.280, 125.271], ["M9", 309.280, 126.871], ["M9", 309.280, 128.471], ["M9", 309.280, 130.071], ["M9", 309.280, 131.671], ["M9", 309.280, 133.271], ["M9", 309.280, 168.871], ["M9", 309.280, 170.471], ["M9", 309.280, 172.071], ["M9", 309.280, 173.671], ["M9", 309.280, 175.271], ["M9", 309.280, 176.871], ["M9", 309.280, 178.471], ["M9", 309.280, 180.071], ["M9", 309.280, 181.671], ["M9", 309.280, 183.271], ["M9", 309.280, 218.871], ["M9", 309.280, 220.471], ["M9", 309.280, 222.071], ["M9", 309.280, 223.671], ["M9", 309.280, 225.271], ["M9", 309.280, 226.871], ["M9", 309.280, 228.471], ["M9", 309.280, 230.071], ["M9", 309.280, 231.671], ["M9", 309.280, 233.271], ["M9", 309.280, 268.871], ["M9", 309.280, 270.471], ["M9", 309.280, 272.071], ["M9", 309.280, 273.671], ["M9", 309.280, 275.271], ["M9", 309.280, 276.871], ["M9", 309.280, 278.471], ["M9", 309.280, 280.071], ["M9", 309.280, 281.671], ["M9", 309.280, 283.271], ["M9", 359.280, 18.871], ["M9", 359.280, 20.471], ["M9", 359.280, 22.071], ["M9", 359.280, 23.671], ["M9", 359.280, 25.271], ["M9", 359.280, 26.871], ["M9", 359.280, 28.471], ["M9", 359.280, 30.071], ["M9", 359.280, 31.671], ["M9", 359.280, 33.271], ["M9", 359.280, 68.871], ["M9", 359.280, 70.471], ["M9", 359.280, 72.071], ["M9", 359.280, 73.671], ["M9", 359.280, 75.271], ["M9", 359.280, 76.871], ["M9", 359.280, 78.471], ["M9", 359.280, 80.071], ["M9", 359.280, 81.671], ["M9", 359.280, 83.271], ["M9", 359.280, 118.871], ["M9", 359.280, 120.471], ["M9", 359.280, 122.071], ["M9", 359.280, 123.671], ["M9", 359.280, 125.271], ["M9", 359.280, 126.871], ["M9", 359.280, 128.471], ["M9", 359.280, 130.071], ["M9", 359.280, 131.671], ["M9", 359.280, 133.271], ["M9", 359.280, 168.871], ["M9", 359.280, 170.471], ["M9", 359.280, 172.071], ["M9", 359.280, 173.671], ["M9", 359.280, 175.271], ["M9", 359.280, 176.871], ["M9", 359.280, 178.471], ["M9", 359.280, 180.071], ["M9", 359.280, 181.671], ["M9", 359.280, 183.271], ["M9", 359.280, 218.871], ["M9", 359.280, 220.471], ["M9", 359.280, 222.071], ["M9", 359.280, 223.671], ["M9", 359.280, 225.271], ["M9", 359.280, 226.871], ["M9", 359.280, 228.471], ["M9", 359.280, 230.071], ["M9", 359.280, 231.671], ["M9", 359.280, 233.271], ["M9", 359.280, 268.871], ["M9", 359.280, 270.471], ["M9", 359.280, 272.071], ["M9", 359.280, 273.671], ["M9", 359.280, 275.271], ["M9", 359.280, 276.871], ["M9", 359.280, 278.471], ["M9", 359.280, 280.071], ["M9", 359.280, 281.671], ["M9", 359.280, 283.271], ["M9", 409.280, 18.871], ["M9", 409.280, 20.471], ["M9", 409.280, 22.071], ["M9", 409.280, 23.671], ["M9", 409.280, 25.271], ["M9", 409.280, 26.871], ["M9", 409.280, 28.471], ["M9", 409.280, 30.071], ["M9", 409.280, 31.671], ["M9", 409.280, 33.271], ["M9", 409.280, 68.871], ["M9", 409.280, 70.471], ["M9", 409.280, 72.071], ["M9", 409.280, 73.671], ["M9", 409.280, 75.271], ["M9", 409.280, 76.871], ["M9", 409.280, 78.471], ["M9", 409.280, 80.071], ["M9", 409.280, 81.671], ["M9", 409.280, 83.271], ["M9", 409.280, 118.871], ["M9", 409.280, 120.471], ["M9", 409.280, 122.071], ["M9", 409.280, 123.671], ["M9", 409.280, 125.271], ["M9", 409.280, 126.871], ["M9", 409.280, 128.471], ["M9", 409.280, 130.071], ["M9", 409.280, 131.671], ["M9", 409.280, 133.271], ["M9", 409.280, 168.871], ["M9", 409.280, 170.471], ["M9", 409.280, 172.071], ["M9", 409.280, 173.671], ["M9", 409.280, 175.271], ["M9", 409.280, 176.871], ["M9", 409.280, 178.471], ["M9", 409.280, 180.071], ["M9", 409.280, 181.671], ["M9", 409.280, 183.271], ["M9", 409.280, 218.871], ["M9", 409.280, 220.471], ["M9", 409.280, 222.071], ["M9", 409.280, 223.671], ["M9", 409.280, 225.271], ["M9", 409.280, 226.871], ["M9", 409.280, 228.471], ["M9", 409.280, 230.071], ["M9", 409.280, 231.671], ["M9", 409.280, 233.271], ["M9", 409.280, 268.871], ["M9", 409.280, 270.471], ["M9", 409.280, 272.071], ["M9", 409.280, 273.671], ["M9", 409.280, 275.271], ["M9", 409.280, 276.871], ["M9", 409.280, 278.471], ["M9", 409.280, 280.071], ["M9", 409.280, 281.671], ["M9", 409.280, 283.271]]
sources.VSS = [["M9", 6.080, 18.871], ["M9", 6.080, 20.471], ["M9", 6.080, 22.071], ["M9", 6.080, 23.671], ["M9", 6.080, 25.271], ["M9", 6.080, 26.871], ["M9", 6.080, 28.471], ["M9", 6.080, 30.071], ["M9", 6.080, 31.671], ["M9", 6.080, 33.271], ["M9", 6.080, 68.871], ["M9", 6.080, 70.471], ["M9", 6.080, 72.071], ["M9", 6.080, 73.671], ["M9", 6.080, 75.271], ["M9", 6.080, 76.871], ["M9", 6.080, 78.471], ["M9", 6.080, 80.071], ["M9", 6.080, 81.671], ["M9", 6.080, 83.271], ["M9", 6.080, 118.871], ["M9", 6.080, 120.471], ["M9", 6.080, 122.071], ["M9", 6.080, 123.671], ["M9", 6.080, 125.271], ["M9", 6.080, 126.871], ["M9", 6.080, 128.471], ["M9", 6.080, 130.071], ["M9", 6.080, 131.671], ["M9", 6.080, 133.271], ["M9", 6.080, 168.871], ["M9", 6.080, 170.471], ["M9", 6.080, 172.071], ["M9", 6.080, 173.671], ["M9", 6.080, 175.271], ["M9", 6.080, 176.871], ["M9", 6.080, 178.471], ["M9", 6.080, 180.071], ["M9", 6.080, 181.671], ["M9", 6.080, 183.271], ["M9", 6.080, 218.871], ["M9", 6.080, 220.471], ["M9", 6.080, 222.071], ["M9", 6.080, 223.671], ["M9", 6.080, 225.271], ["M9", 6.080, 226.871], ["M9", 6.080, 228.471], ["M9", 6.080, 230.071], ["M9", 6.080, 231.671], ["M9", 6.080, 233.271], ["M9", 6.080, 268.871], ["M9", 6.080, 270.471], ["M9", 6.080, 272.071], ["M9", 6.080, 273.671], ["M9", 6.080, 275.271], ["M9", 6.080, 276.871], ["M9", 6.080, 278.471], ["M9", 6.080, 280.071], ["M9", 6.080, 281.671], ["M9", 6.080, 283.271], ["M9", 56.080, 18.871], ["M9", 56.080, 20.471], ["M9", 56.080, 22.071], ["M9", 56.080, 23.671], ["M9", 56.080, 25.271], ["M9", 56.080, 26.871], ["M9", 56.080, 28.471], ["M9", 56.080, 30.071], ["M9", 56.080, 31.671], ["M9", 56.080, 33.271], ["M9", 56.080, 68.871], ["M9", 56.080, 70.471], ["M9", 56.080, 72.071], ["M9", 56.080, 73.671], ["M9", 56.080, 75.271], ["M9", 56.080, 76.871], ["M9", 56.080, 78.471], ["M9", 56.080, 80.071], ["M9", 56.080, 81.671], ["M9", 56.080, 83.271], ["M9", 56.080, 118.871], ["M9", 56.080, 120.471], ["M9", 56.080, 122.071], ["M9", 56.080, 123.671], ["M9", 56.080, 125.271], ["M9", 56.080, 126.871], ["M9", 56.080, 128.471], ["M9", 56.080, 130.071], ["M9", 56.080, 131.671], ["M9", 56.080, 133.271], ["M9", 56.080, 168.871], ["M9", 56.080, 170.471], ["M9", 56.080, 172.071], ["M9", 56.080, 173.671], ["M9", 56.080, 175.271], ["M9", 56.080, 176.871], ["M9", 56.080, 178.471], ["M9", 56.080, 180.071], ["M9", 56.080, 181.671], ["M9", 56.080, 183.271], ["M9", 56.080, 218.871], ["M9", 56.080, 220.471], ["M9", 56.080, 222.071], ["M9", 56.080, 223.671], ["M9", 56.080, 225.271], ["M9", 56.080, 226.871], ["M9", 56.080, 228.471], ["M9", 56.080, 230.071], ["M9", 56.080, 231.671], ["M9", 56.080, 233.271], ["M9", 56.080, 268.871], ["M9", 56.080, 270.471], ["M9", 56.080, 272.071], ["M9", 56.080, 273.671], ["M9", 56.080, 275.271], ["M9", 56.080, 276.871], ["M9", 56.080, 278.471], ["M9", 56.080, 280.071], ["M9", 56.080, 281.671], ["M9", 56.080, 283.271], ["M9", 106.080, 18.871], ["M9", 106.080, 20.471], ["M9", 106.080, 22.071], ["M9", 106.080, 23.671], ["M9", 106.080, 25.271], ["M9", 106.080, 26.871], ["M9", 106.080, 28.471], ["M9", 106.080, 30.071], ["M9", 106.080, 31.671], ["M9", 106.080, 33.271], ["M9", 106.080, 68.871], ["M9", 106.080, 70.471], ["M9", 106.080, 72.071], ["M9", 106.080, 73.671], ["M9", 106.080, 75.271], ["M9", 106.080, 76.871], ["M9", 106.080, 78.471], ["M9", 106.080, 80.071], ["M9", 106.080, 81.671], ["M9", 106.080, 83.271], ["M9", 106.080, 118.871], ["M9", 106.080, 120.471], ["M9", 106.080, 122.071], ["M9", 106.080, 123.671], ["M9", 106.080, 125.271], ["M9", 106.080, 126.871], ["M9", 106.080, 128.471], ["M9", 106.080, 130.071], ["M9", 106.080, 131.671], ["M9", 106.080, 133.271], ["M9", 106.080, 168.871], ["M9", 106.080, 170.471], ["M9", 106.080, 172.071], ["M9", 106.080, 173.671], ["M9", 106.080, 175.271], ["M9", 106.080, 176.871], ["M9", 106.080, 178.471], ["M9", 106.080, 180.071], ["M9", 106.080, 181.671], ["M9", 106.080, 183.271], ["M9", 106.080, 218.871], ["M9", 106.080, 220.471], ["M9", 106.080, 222.071], ["M9", 106.080, 223.671], ["M9", 106.080, 225.271], ["M9", 106.080, 226.871], ["M9", 106.080, 228.471], ["M9", 106.080, 230.071], ["M9", 106.080, 231.671], ["M9", 106.080, 233.271], ["M9", 106.080, 268.871], ["M9", 106.080, 270.471], ["M9", 106.080, 272.071], ["M9", 106.080, 273.671], ["M9", 106.080, 275.271], ["M9", 106.080, 276.871], ["M9", 106.080, 278.471], ["M9", 106.080, 280.071], ["M9", 106.080, 281.671], ["M9", 106.080, 283.271], ["M9", 156.080, 18.871], ["M9", 156.080, 20.471], ["M9", 156.080, 22.071], ["M9", 156.080, 23.671], ["M9", 156.080, 25.271], ["M9", 156.080, 26.871], ["M9", 156.080, 28.471], ["M9", 156.080, 30.071], ["M9", 156.080, 31.671], ["M9", 156.080, 33.271], ["M9", 156.080, 68.871], ["M9", 156.080, 70.471], ["M9", 156.080, 72.071], ["M9", 156.080, 73.671], ["M9", 156.080, 75.271], ["M9", 156.080, 76.871], ["M9", 156.080, 78.471], ["M9", 156.080, 80.071], ["M9", 156.080, 81.671], ["M9", 156.080, 83.271], ["M9", 156.080, 118.871], ["M9", 156.080, 120.471], ["M9", 156.080, 122.071], ["M9", 156.080, 123.671], ["M9", 156.080, 125.271], ["M9", 156.080, 126.871], ["M9", 156.080, 128.471], ["M9", 156.080, 130.071], ["M9", 156.080, 131.671], ["M9", 156.080, 133.271], ["M9", 156.080, 168.871], ["M9", 156.080, 170.471], ["M9", 156.080, 172.071], ["M9", 156.080, 173.671], ["M9", 156.080, 175.271], ["M9", 156.080, 176.871], ["M9", 156.080, 178.471], ["M9", 156.080, 180.071], ["M9", 156.080, 181.671], ["M9", 156.080, 183.271], ["M9", 156.080, 218.871], ["M9", 156.080, 220.471], ["M9", 156.080, 222.071], ["M9", 156.080, 223.671], ["M9", 156.080, 225.271], ["M9", 156.080, 226.871], ["M9", 156.080, 228.471], ["M9", 156.080, 230.071], ["M9", 156.080, 231.671], ["M9", 156.080, 233.271], ["M9", 156.080, 268.871], ["M9", 156.080, 270.471], ["M9", 156.080, 272.071], ["M9", 156.080, 273.671], ["M9", 156.080, 275.271], ["M9", 156.080, 276.871], ["M9", 156.080, 278.471], ["M9", 156.080, 280.071], ["M9", 156.080, 281.671], ["M9", 156.080, 283.271], ["M9", 206.080, 18.871], ["M9", 206.080, 20.471], ["M9", 206.080, 22.071], ["M9", 206.080, 23.671], ["M9", 206.080, 25.271], ["M9", 206.080, 26.871], ["M9", 206.080, 28.471], ["M9", 206.080, 30.071], ["M9", 206.080, 31.671], ["M9", 206.080, 33.271], ["M9", 206.080, 68.871], ["M9", 206.080, 70.471], ["M9", 206.080, 72.071], ["M9", 206.080, 73.671], ["M9", 206.080, 75.271], ["M9", 206.080, 76.871], ["M9", 206.080, 78.471], ["M9", 206.080, 80.071], ["M9", 206.080, 81.671], ["M9", 206.080, 83.271], ["M9", 206.080, 118.871], ["M9", 206.080, 120.471], ["M9", 206.080, 122.071], ["M9", 206.080, 123.671], ["M9", 206.080, 125.271], ["M9", 206.080, 126.871], ["M9", 206.080, 128.471], ["M9", 206.080, 130.071], ["M9", 206.080, 131.671], ["M9", 206.080, 133.271], ["M9", 206.080, 168.871], ["M9", 206.080, 170.471], ["M9", 206.080, 172.071], ["M9", 206.080, 173.671], ["M9", 206.080, 175.271], ["M9", 206.080, 176.871], ["M9", 206.080, 178.471], ["M9", 206.080, 180.071], ["M9", 206.080, 181.671], ["M9", 206.080, 183.271], ["M9", 206.080, 218.871], ["M9", 206.080, 220.471], ["M9", 206.080, 222.071], ["M9", 206.080, 223.671], ["M9", 206.080, 225.271], ["M9", 206.080, 226.871], ["M9", 206.080, 228.471], ["M9", 206.080, 230.071], ["M9", 206.080, 231.671], ["M9", 206.080, 233.271], ["M9", 206.080, 268.871], ["M9", 206.080, 270.471], ["M9", 206.080, 272.071], ["M9", 206.080, 273.671], ["M9", 206.080, 275.271], ["M9", 206.080, 276.871], ["M9", 206.080, 278.471], ["M9", 206.080, 280.071], ["M9", 206.080, 281.671], ["M9", 206.080, 283.271], ["M9", 256.080, 18.871], ["M9", 256.080, 20.471], ["M9", 256.080, 22.071], ["M9", 256.080, 23.671], ["M9", 256.080, 25.271], ["M9", 256.080, 26.871], ["M9", 256.080, 28.471], ["M9", 256.080, 30.071], ["M9", 256.080, 31.671], ["M9", 256.080, 33.271], ["M9", 256.080, 68.871], ["M9", 256.080, 70.471], ["M9", 256.080, 72.071], ["M9", 256.080, 73.671], ["M9", 256.080, 75.271], ["M9", 256.080, 76.871], ["M9", 256.080, 78.471], ["M9", 256.080, 80.071], ["M9", 256.080, 81.671], ["M9", 256.080, 83.271], ["M9", 256.080, 118.871], ["M9", 256.080, 120.471], ["M9", 256.080, 122.071], ["M9", 256.080, 123.671], ["M9", 256.080, 125.271], ["M9", 256.080, 126.871], ["M9", 256.080, 128.471], ["M9", 256.080, 130.071], ["M9", 256.080, 131.671], ["M9", 256.080, 133.271], ["M9", 256.080, 168.871], ["M9", 256.080, 170.471], ["M9", 256.080, 172.071], ["M9", 256.080, 173.671], ["M9", 256.080, 175.271], ["M9", 256.080, 176.871], ["M9", 256.080, 178.471], ["M9", 256.080, 180.071], ["M9", 256.080, 181.671], ["M9", 256.080, 183.271], ["M9", 256.080, 218.871], ["M9", 256.080, 220.471], ["M9", 256.080, 222.071], ["M9", 256.080, 223.671], ["M9", 256.080, 225.271], ["M9", 256.080, 226.871], ["M9", 256.080, 228.471], ["M9", 256.080, 230.071], ["M9", 256.080, 231.671], ["M9", 256.080, 233.271], ["M9", 256.080, 268.871], ["M9", 256.080, 270.471], ["M9", 256.080, 272.071], ["M9", 256.080, 273.671], ["M9", 256.080, 275.271], ["M9", 256.080, 276.871], ["M9", 256.080, 278.471], ["M9", 256.080, 280.071], ["M9", 256.080, 281.671], ["M9", 256.080, 283.271], ["M9", 306.080, 18.871], ["M9", 306.080, 20.471], ["M9", 306.080, 22.071], ["M9", 306.080, 23.671], ["M9", 306.080, 25.271], ["M9", 306.080, 26.871], ["M9", 306.080, 28.471], ["M9", 306.080, 30.071], ["M9", 306.080, 31.671], ["M9", 306.080, 33.271], ["M9", 306.080, 68.871], ["M9", 306.080, 70.471], ["M9", 306.080, 72.071], ["M9", 306.080, 73.671], ["M9", 306.080, 75.271], ["M9", 306.080, 76.871], ["M9", 306.080, 78.471], ["M9", 306.080, 80.071], ["M9", 306.080, 81.671], ["M9", 306.080, 83.271], ["M9", 306.080, 118.871], ["M9", 306.080, 120.471], ["M9", 306.080, 122.071], ["M9", 306.080, 123.671], ["M9", 306.080, 125.271], ["M9", 306.080, 126.871], ["M9", 306.080, 128.471], ["M9", 306.080, 130.071], ["M9", 306.080, 131.671], ["M9", 306.080, 133.271], ["M9", 306.080, 168.871], ["M9", 306.080, 170.471], ["M9", 306.080, 172.071], ["M9", 306.080, 173.671], ["M9", 306.080, 175.271], ["M9", 306.080, 176.871], ["M9", 306.080, 178.471], ["M9", 306.080, 180.071], ["M9", 306.080, 181.671], ["M9", 306.080, 183.271], ["M9", 306.080, 218.871], ["M9", 306.080, 220.471], ["M9", 306.080, 222.071], ["M9", 306.080, 223.671], ["M9", 306.080, 225.271], ["M9", 306.080, 226.871], ["M9", 306.080, 228.471], ["M9", 306.080, 230.071], ["M9", 306.080, 231.671], ["M9", 306.080, 233.271], ["M9", 306.080, 268.871], ["M9", 306.080, 270.471], ["M9", 306.080, 272.071], ["M9", 306.080, 273.671], ["M9", 306.080, 275.271], ["M9", 306.080, 276.871], ["M9", 306.080, 278.471], ["M9", 306.080, 280.071], ["M9", 306.080, 281.671], ["M9", 306.080, 283.271], ["M9", 356.080, 18.871], ["M9", 356.080, 20.471], ["M9", 356.080, 22.071], ["M9", 356.080, 23.671], ["M9", 356.080, 25.271], ["M9", 356.080, 26.871], ["M9", 356.080, 28.471], ["M9", 356.080, 30.071], ["M9", 356.080, 31.671], ["M9", 356.080, 33.271], ["M9", 356.080, 68.871], ["M9", 356.080, 70.471], ["M9", 356.080, 72.071], ["M9", 356.080, 73.671], ["M9", 356.080, 75.271], ["M9", 356.080, 76.871], ["M9", 356.080, 78.471], ["M9", 356.080, 80.071], ["M9", 356.080, 81.671], ["M9", 356.080, 83.271], ["M9", 356.080, 118.871], ["M9", 356.080, 120.471], ["M9", 356.080, 122.071], ["M9", 356.080, 123.671], ["M9", 356.080, 125.271], ["M9", 356.080, 126.871], ["M9", 356.080, 128.471], ["M9", 356.080, 130.071], ["M9", 356.080, 131.671], ["M9", 356.080, 133.271], ["M9", 356.080, 168.871], ["M9", 356.080, 170.471], ["M9", 356.080, 172.071], ["M9", 356.080, 173.671], ["M9", 356.080, 175.271], ["M9", 356.080, 176.871], ["M9", 356.080, 178.471], ["M9", 356.080, 180.071], ["M9", 356.080, 181.671], ["M9", 356.080, 183.271], ["M9", 356.080, 218.871], ["M9", 356.080, 220.471], ["M9", 356.080, 222.071], ["M9", 356.080, 223.671], ["M9", 356.080, 225.271], ["M9", 356.080, 226.871], ["M9", 356.080, 228.471], ["M9", 356.080, 230.071], ["M9", 356.080, 231.671], ["M9", 356.080, 233.271], ["M9", 356.080, 268.871], ["M9", 356.080, 270.471], ["M9", 356.080, 272.071], ["M9", 356.080, 273.671], ["M9", 356.080, 275.271], ["M9", 356.080, 276.871], ["M9", 356.080, 278.471], ["M9", 356.080, 280.071], ["M9", 356.080, 281.671], ["M9", 356.080, 283.271], ["M9", 406.080, 18.871], ["M9", 406.080, 20.471], ["M9", 406.080, 22.071], ["M9", 406.080, 23.671], ["M9", 406.080, 25.271], ["M9", 406.080, 26.871], ["M9", 406.080, 28.471], ["M9", 406.080, 30.071], ["M9", 406.080, 31.671], ["M9", 406.080, 33.271], ["M9", 406.080, 68.871], ["M9", 406.080, 70.471], ["M9", 406.080, 72.071], ["M9", 406.080, 73.671], ["M9", 406.080, 75.271], ["M9", 406.080, 76.871], ["M9", 406.080, 78.471], ["M9", 406.080, 80.071], ["M9", 406.080, 81.671], ["M9", 406.080, 83.271], ["M9", 406.080, 118.871], ["M9", 406.080, 120.471], ["M9", 406.080, 122.071], ["M9", 406.080, 123.671], ["M9", 406.080, 125.271], ["M9", 406.080, 126.871], ["M9", 406.080, 128.471], ["M9", 406.080, 130.071], ["M9", 406.080, 131.671], ["M9", 406.080, 133.271], ["M9", 406.080, 168.871], ["M9", 406.080, 170.471], ["M9", 406.080, 172.071], ["M9", 406.080, 173.671], ["M9", 406.080, 175.271], ["M9", 406.080, 176.871], ["M9", 406.080, 178.471], ["M9", 406.080, 180.071], ["M9", 406.080, 181.671], ["M9", 406.080, 183.271], ["M9", 406.080, 218.871], ["M9", 406.080, 220.471], ["M9", 406.080, 222.071], ["M9", 406.080, 223.671], ["M9", 406.080, 225.271], ["M9", 406.080, 226.871], ["M9", 406.080, 228.471], ["M9", 406.080, 230.071], ["M9", 406.080, 231.671], ["M9", 406.080, 233.271], ["M9", 406.080, 268.871], ["M9", 406.080, 270.471], ["M9", 406.080, 272.071], ["M9", 406.080, 273.671], ["M9", 406.080, 275.271], ["M9", 406.080, 276.871], ["M9", 406.080, 278.471], ["M9", 406.080, 280.071], ["M9", 406.080, 281.671], ["M9", 406.080, 283.271]]
# End of bump feed points

# No point is read one cycle after a read of the same half word. The points
# of one atom are distinct, and the idle cycle at the end of each 36-cycle
# slot puts two cycles between atoms.
[[coverage.exclude]]
module = "grid_engine_grid"
text = ["if (pending_match[0]) begin"]
reason = "no read follows a read of the same half word by one cycle, because an atom's points are distinct and the idle cycle of the slot separates atoms"

# Crossings between apb_clk and clk

[[crossing]]
scheme = "synchroniser"
from = ["abort_request", "abort_seen", "run_ack", "run_request", "status_ack", "status_send"]
reason = "toggle handshakes of the run command, the abort and the status copy, each through a two-stage pme_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset is asserted at once and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta"]
modes = ["func"]
reason = "the APB reset is asserted at once and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst", "rst"]
modes = ["func"]
reason = "each domain's reset state is synchronised into the other domain, where it clears that side's pending command"

[[crossing]]
scheme = "qualified"
from = ["status_data"]
to = ["u_apb_regs.status_copy"]
reason = "the status word is held while status_send toggles, and the APB side copies it when the synchronised toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["snapshot_count", "snapshot_origin", "snapshot_box"]
to = ["last_atom", "cfg_origin", "cfg_box"]
reason = "the snapshot is taken only with no command pending and held until acknowledged, and the core copies it on take, after the synchronised run_request toggle"
