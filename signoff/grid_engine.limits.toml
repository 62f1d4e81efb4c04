# grid_engine: the partition's limits, from the specification
kind = "block"
kit = "asap7"
cells = 56000                  # planned size from the first synthesis at POINTS_PER_CYCLE = 1 (55,959)

[limits]
ir_drop_pct = 0.5              # the partition's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline for 52% utilisation (50 to 54%) of about 9,000 um2 of cells and
# register files at routing: a 3:2 core with a 1.08 um margin on each side.
[[goal]]
figure = "die_area_um2"
min = 17250
max = 18600
