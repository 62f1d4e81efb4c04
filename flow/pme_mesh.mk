# pme_mesh settings, by stage

# Synthesis: grid_engine is a hardened block, read from its own views
SOURCES := $(wildcard rtl/engine/*_pkg.sv rtl/top/*_pkg.sv) $(wildcard rtl/lib/*.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/engine/*.sv rtl/top/*.sv))
BLACKBOX_MODULES := grid_engine
BLACKBOX_PARAMETERS := POINTS_PER_CYCLE
HARD_BLOCKS := grid_engine
BLOCK_VIEWS := build/grid_engine/grid_engine.lef build/grid_engine/grid_engine_SS.lib build/grid_engine/grid_engine_TT.lib build/grid_engine/grid_engine_FF.lib
MACRO_LEFS := $(KIT)/lef/fakeram7_256x256.lef build/grid_engine/grid_engine.lef
MACRO_LIBS := $(KIT)/lib/NLDM/fakeram7_256x256.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib
ALLOWED_MACROS := fakeram7_256x256 grid_engine
CLOCK_PERIOD := 943
SYNTH_VT := L R SL
SYNTH_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L

# Every stage after synthesis
FLOW_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG* TAPCELL* FILLER* DECAP*

# Placement
PLACE_DENSITY := 0.65
MAX_UTILIZATION := 80

# Scan: chains as {clock {scan port indices}}, and flops that must not end one
SCAN_CHAINS := clk {16 17 18} apb_clk {19}
SCAN_AVOID_LAST := *meta*

# Clock tree and hold repair
#
# The tree's leaves are brought into one window by flow/pme_mesh/clock_balance.tcl
# (its settings: half the window and a buffer's delay at SS on global-route
# parasitics, and the rounds). It routes globally with the route stage's
# layer adjustments.
CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
HOLD_MARGIN := 15
# ECO: hold to 5 ps on the routed top, which the tree and the route left
# with their 15 ps margin: each new cell on a routed level risks its router
# (grid_engine's ECO at 15 ps added 211 buffers and left router markers)
ECO_HOLD_MARGIN := 5
CTS_BALANCE := flow/pme_mesh/clock_balance.tcl
BALANCE_HALF_WINDOW_PS := 40
BALANCE_STEP_PS := 22
BALANCE_ROUNDS := 4
BALANCE_BUFFER := BUFx4_ASAP7_75t_L
BALANCE_FAR_UM := 40
# The engines' registers as the routed top sees them, against global route
# (run pme_mesh-route-5: 46 ps after the top's median)
BALANCE_BLOCK_LATE_PS := 46
CTS_BALANCE_VARS := BALANCE_HALF_WINDOW_PS BALANCE_STEP_PS BALANCE_ROUNDS BALANCE_BUFFER BALANCE_FAR_UM \
  BALANCE_BLOCK_LATE_PS \
  ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2

# Routing
TOP_ROUTING_LAYER := M7
ROUTE_ADJUSTMENT := 0.25
ROUTE_ADJUSTMENT_M2 := 0.4
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Final database, from the routed database
#
# The ECO stage repairs the routed top against its extracted parasitics. On
# the database of pme_mesh-route-3 it took setup from -10.6 to -2.0 ps and
# routed clean in 36 minutes (run pme_mesh-eco-1). The routed top of
# pme_mesh-route-5 missed signoff by -19.8 ps of setup (a mode register's
# fanout, buffered as one chain of four BUFx5 in placement), -0.4 ps of hold at
# an SRAM input and one pin's slew (328.7 ps against 320): each is a repair
# that the ECO makes on the extracted top. In the release run its repairs took
# the routed top from -7.7 to +1.8 ps with 55 new or resized cells, but its
# route stopped twelve minutes in with DRT-1231 (no access point on the scan
# enable pin of packet[196]), so the routed database was final. The Vt-swap
# stage then took that routed top from -9.1 to +4.4 ps at SS, port paths
# included, and cleared its one slew miss with 148 cells swapped to SLVT
# (hold +5.3 ps before and after), with no new route. The final database is
# the swap's.
FINAL_FROM := vt_swap
# The swap keeps this setup margin on paths out of the engines. Flat timing
# of release-1 read -1.2 ps from engine 0's sum_data[96] into the centre sum,
# where the top's own timing read +19.7 ps: the engine's model has an ideal
# edge at its clock pin, which the top's tree reaches with 98.5 ps of
# transition at SS, and the engine's output came 19.0 ps later flat than its
# model's arc gives.
VT_SWAP_CROSSING_MARGIN_PS := 25
