# pme_mesh settings, by stage

# Synthesis: grid_engine is a hardened block, read from its own views
SOURCES := $(wildcard rtl/engine/*_pkg.sv rtl/top/*_pkg.sv) $(wildcard rtl/lib/*.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/engine/*.sv rtl/top/*.sv))
BLACKBOX_MODULES := grid_engine
BLACKBOX_PARAMETERS := POINTS_PER_CYCLE
HARD_BLOCKS := grid_engine
BLOCK_VIEWS := build/grid_engine/grid_engine.lef \
  $(foreach corner,SS TT FF,$(foreach view,late early,build/grid_engine/grid_engine_$(corner)_$(view).lib))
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
# flow/pme_mesh/clock_trunk.tcl places the trunk, the engine branches, the
# fishbone with its taps and the cloned clock gates; the builder makes the
# local trees below the gates and root buffers; flow/pme_mesh/clock_pad.tcl
# pads those trees to the engines' register latency (doc/floorplan.rst).
CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
HOLD_MARGIN := 15
# ECO: hold to 5 ps, so that few cells are added to the routed top
ECO_HOLD_MARGIN := 5
CTS_TRUNK := flow/pme_mesh/clock_trunk.tcl
# The trunk's nets are dont_touch, where the builder's repair of long clock nets stops
CTS_REPAIR_CLOCK_NETS := 0
# Trunk, split and arm drivers
TRUNK_BUFFER := BUFx24_ASAP7_75t_L
# One trunk buffer per 75 um up the channel, each about 30 ps at SS
TRUNK_STEP_UM := 75
BRANCH_BUFFER := BUFx16f_ASAP7_75t_L
# The last branch buffer this far from the engine's pin, for a sharp edge there
BRANCH_END_UM := 12
TAP_BUFFER := BUFx12_ASAP7_75t_L
TAP_PITCH_UM := 50
# Taps per arm driver, so that no tap is more than 100 um of wire from it
SEGMENT_TAPS := 2
ROOT_BUFFER := BUFx12_ASAP7_75t_L
# Fewer registers of a domain than this join its nearest region
REGION_MIN_REGISTERS := 16
# More than this are cut by height, which saves a level of the local tree
REGION_MAX_REGISTERS := 800
CTS_TRUNK_VARS := TRUNK_BUFFER TRUNK_STEP_UM BRANCH_BUFFER BRANCH_END_UM TAP_BUFFER TAP_PITCH_UM SEGMENT_TAPS \
  ROOT_BUFFER REGION_MIN_REGISTERS REGION_MAX_REGISTERS
CTS_BALANCE := flow/pme_mesh/clock_pad.tcl
PAD_BUFFER := BUFx4_ASAP7_75t_L
# One pad buffer's delay at SS, on global-route parasitics
PAD_STEP_PS := 26
PAD_ROUNDS := 2
PAD_TOLERANCE_PS := 6
# A register this much earlier than its tree's mean gets pads of its own
PAD_OUTLIER_PS := 30
CTS_BALANCE_VARS := PAD_BUFFER PAD_STEP_PS PAD_ROUNDS PAD_TOLERANCE_PS PAD_OUTLIER_PS \
  ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2

# Routing
TOP_ROUTING_LAYER := M7
ROUTE_ADJUSTMENT := 0.25
ROUTE_ADJUSTMENT_M2 := 0.4
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Final database, from the Vt swap of the routed top, which needs no new route
FINAL_FROM := vt_swap
# Setup kept on paths out of the engines until a whole run without it is signed off; flat timing
# agrees with the top's own timing there within 2.1 ps (run edge-agreement-2)
VT_SWAP_CROSSING_MARGIN_PS := 25

# Timing models
#
# Characterised at the transition that the SDC's driver, BUFx4_ASAP7_75t_R,
# gives the clk pin, whose load is the first trunk buffer (run
# pme_mesh-clock-2). The chip must give clk this edge.
MODEL_CLOCK_SLEW_SS := 20
MODEL_CLOCK_SLEW_TT := 13.5
MODEL_CLOCK_SLEW_FF := 10
