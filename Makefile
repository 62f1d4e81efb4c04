# pme_mesh implementation flow, run from the project root (make place LEVEL=grid_engine)
#
# A stage reruns when the content of its inputs changes, not their dates. Each
# stage depends on a .hash file of its inputs, which is rewritten only when
# the hashes differ.

LEVEL ?= grid_engine
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7

OUT := build/$(LEVEL)
CELLS := build/cells
LEVEL_SETTINGS := flow/$(LEVEL).mk

# A level's own clock-tree balancing script and its settings, if any
CTS_REPAIR_CLOCK_NETS := 1
CTS_TRUNK :=
CTS_TRUNK_VARS :=
CTS_BALANCE :=
CTS_BALANCE_VARS :=

include $(LEVEL_SETTINGS)

export LEVEL OUT THREADS FLOW_HOME
export FLOW_DIR := flow
export CELL_LISTS := $(CELLS)
export SDC := constraints/$(LEVEL).sdc
export SOURCES BLACKBOX_MODULES BLACKBOX_PARAMETERS MACRO_LEFS MACRO_LIBS HARD_BLOCKS
export SYNTH_VT SYNTH_DONT_USE FLOW_DONT_USE CLOCK_PERIOD TIE_HIGH TIE_LOW
export PLACE_DENSITY MAX_UTILIZATION SCAN_CHAINS SCAN_AVOID_LAST TOP_ROUTING_LAYER
export VT_SWAP_CROSSING_MARGIN_PS
export CTS_BUFFERS HOLD_MARGIN ECO_HOLD_MARGIN CTS_REPAIR_CLOCK_NETS CTS_TRUNK $(CTS_TRUNK_VARS) CTS_BALANCE $(CTS_BALANCE_VARS) ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 FILL_CELLS
export CORNERS := SS FF

OPENROAD := openroad -no_splash -threads $(THREADS) -exit
ROUTE_THREADS := 8
OPENROAD_ROUTE := THREADS=$(ROUTE_THREADS) openroad -no_splash -threads $(ROUTE_THREADS) -exit
COMMON := flow/common.tcl flow/libs.tcl $(SDC) $(CELLS)/dont_use_cells.txt

.PHONY: scan-shift figures cells synth floorplan pdn global_place place cts route eco final gds abstract check ci-flow clean FORCE
.DELETE_ON_ERROR:

# Rewrite a stage's input hash only when it changes. The hash covers the
# input files and the values of the settings that the stage reads (argument 1),
# so a setting of a later stage leaves the earlier ones alone.
define hash_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); $(if $(strip $(1)),printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'),true); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Settings that each stage reads
COMMON_VARS := LEVEL CORNERS FLOW_DONT_USE HARD_BLOCKS MACRO_LEFS MACRO_LIBS TOP_ROUTING_LAYER
SYNTH_VARS := LEVEL SOURCES BLACKBOX_MODULES BLACKBOX_PARAMETERS MACRO_LIBS CLOCK_PERIOD SYNTH_VT \
  SYNTH_DONT_USE TIE_HIGH TIE_LOW
GLOBAL_PLACE_VARS := $(COMMON_VARS) PLACE_DENSITY SCAN_CHAINS SCAN_AVOID_LAST
PLACE_VARS := $(COMMON_VARS) MAX_UTILIZATION
CTS_VARS := $(COMMON_VARS) CTS_BUFFERS HOLD_MARGIN MAX_UTILIZATION CTS_REPAIR_CLOCK_NETS $(CTS_TRUNK_VARS) $(CTS_BALANCE_VARS)
ROUTE_VARS := $(COMMON_VARS) ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 FILL_CELLS HOLD_MARGIN MAX_UTILIZATION
ECO_VARS := $(ROUTE_VARS) ECO_HOLD_MARGIN
VT_SWAP_VARS := $(COMMON_VARS) VT_SWAP_CROSSING_MARGIN_PS
FINAL_VARS := $(COMMON_VARS) FINAL_FROM
ABSTRACT_VARS := $(COMMON_VARS) ABSTRACT_FROM CTS_BUFFERS MODEL_CLOCK_SLEW_SS MODEL_CLOCK_SLEW_TT MODEL_CLOCK_SLEW_FF \
  MODEL_INPUT_SLEWS

# Approved cells

cells: $(CELLS)/dont_use_cells.txt

FLAVOURS := R L SL
CELL_LEFS := $(foreach vt,$(FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_VIEWS := $(CELL_LEFS) $(foreach vt,$(FLAVOURS),$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_*.lib*))

$(CELLS)/cells.hash: scripts/approved_cells.py $(KIT_CELL_VIEWS) FORCE
	$(hash_inputs)

$(CELLS)/dont_use_cells.txt: $(CELLS)/cells.hash
	python3 scripts/approved_cells.py --kit $(KIT) --lists $(CELLS) --write

# Synthesis

synth: $(OUT)/synth.v

$(OUT)/synth.hash: $(SOURCES) flow/synth.tcl flow/abc.script flow/libs.tcl $(CELLS)/dont_use_cells.txt FORCE
	$(call hash_inputs,$(SYNTH_VARS))

$(OUT)/synth.v: $(OUT)/synth.hash
	yosys -c flow/synth.tcl > $(OUT)/logs/synth.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $@ \
	  > $(OUT)/reports/synth_cells.txt

# Floorplan, with the scan flops swapped in

floorplan: $(OUT)/floorplan.odb

# The blocks' abstracts shape the floorplan; their timing views enter at the
# clock tree, which balances against their insertion delay.
BLOCK_LEFS := $(filter %.lef,$(BLOCK_VIEWS))
BLOCK_LIBS := $(filter %.lib,$(BLOCK_VIEWS))

$(OUT)/floorplan.hash: $(OUT)/synth.v flow/$(LEVEL)/floorplan.tcl flow/scan.tcl $(COMMON) $(BLOCK_LEFS) FORCE
	$(call hash_inputs,$(COMMON_VARS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	$(OPENROAD) flow/$(LEVEL)/floorplan.tcl > $(OUT)/logs/floorplan.log

# Power grid

pdn: $(OUT)/power.odb

$(OUT)/power.hash: $(OUT)/floorplan.odb flow/$(LEVEL)/pdn.tcl $(COMMON) FORCE
	$(call hash_inputs,$(COMMON_VARS))

$(OUT)/power.odb: $(OUT)/power.hash
	$(OPENROAD) flow/$(LEVEL)/pdn.tcl > $(OUT)/logs/pdn.log

# Global placement, with the scan chains stitched

global_place: $(OUT)/global_place.odb

$(OUT)/global_place.hash: $(OUT)/power.odb flow/global_place.tcl flow/scan.tcl $(COMMON) FORCE
	$(call hash_inputs,$(GLOBAL_PLACE_VARS))

$(OUT)/global_place.odb: $(OUT)/global_place.hash
	$(OPENROAD) flow/global_place.tcl > $(OUT)/logs/global_place.log

# Repair and detailed placement

place: $(OUT)/placed.odb $(OUT)/placed.png

$(OUT)/place.hash: $(OUT)/global_place.odb flow/place.tcl $(COMMON) FORCE
	$(call hash_inputs,$(PLACE_VARS))

$(OUT)/placed.odb: $(OUT)/place.hash
	$(OPENROAD) flow/place.tcl > $(OUT)/logs/place.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $(OUT)/placed.v \
	  > $(OUT)/reports/placed_cells.txt

PICTURE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

$(OUT)/placed.png: $(OUT)/placed.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd layout=$(OUT)/placed.def -rd "lefs=$(PICTURE_LEFS)" \
	  -rd out=$@ > $(OUT)/logs/picture.log 2>&1

# Clock tree, with hold and setup repair

cts: $(OUT)/cts.odb

$(OUT)/cts.hash: $(OUT)/placed.odb flow/cts.tcl $(CTS_TRUNK) $(CTS_BALANCE) $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash_inputs,$(CTS_VARS))

$(OUT)/cts.odb: $(OUT)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(OUT)/logs/cts.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $(OUT)/cts.v \
	  > $(OUT)/reports/cts_cells.txt

# Picture of the top's clock trunk and local trees (make clock-picture LEVEL=pme_mesh)
#
# CLOCK_PICTURE_STAGE names any stage from the clock tree on. The picture is
# redrawn on every call, because its stage can change between calls while
# the file names stay the same.

CLOCK_PICTURE_STAGE ?= cts

.PHONY: clock-picture

clock-picture: $(OUT)/clock_tree.png

$(OUT)/clock_tree.png: $(OUT)/$(CLOCK_PICTURE_STAGE).odb flow/clock_picture.tcl flow/clock_picture.py FORCE
	rm -f $@
	CLOCK_PICTURE_DB=$< CLOCK_PICTURE_OUT=$(OUT)/clock_tree.txt $(OPENROAD) flow/clock_picture.tcl \
	  > $(OUT)/logs/clock_picture.log 2>&1 || { tail -n 5 $(OUT)/logs/clock_picture.log; exit 1; }
	klayout -zz -r flow/clock_picture.py -rd description=$(OUT)/clock_tree.txt -rd out=$@ \
	  > $(OUT)/logs/clock_picture_png.log 2>&1 || { tail -n 5 $(OUT)/logs/clock_picture_png.log; exit 1; }

# Global and detailed route, fill

route: $(OUT)/routed.odb

$(OUT)/route.hash: $(OUT)/cts.odb flow/route.tcl $(COMMON) FORCE
	$(call hash_inputs,$(ROUTE_VARS))

$(OUT)/routed.odb: $(OUT)/route.hash
	$(OPENROAD_ROUTE) flow/route.tcl > $(OUT)/logs/route.log

# Timing ECO on the routed database, against its extracted parasitics

eco: $(OUT)/eco.odb

$(OUT)/routed.spef: $(OUT)/routed.odb flow/extract.tcl
	EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl > $(OUT)/logs/extract_routed.log

$(OUT)/eco.hash: $(OUT)/routed.odb $(OUT)/routed.spef flow/eco.tcl $(COMMON) FORCE
	$(call hash_inputs,$(ECO_VARS))

$(OUT)/eco.odb: $(OUT)/eco.hash
	$(OPENROAD_ROUTE) flow/eco.tcl > $(OUT)/logs/eco.log

# Vt swaps on the routed database, which need no new route

$(OUT)/vt_swap.hash: $(OUT)/routed.odb $(OUT)/routed.spef flow/vt_swap.tcl $(COMMON) FORCE
	$(call hash_inputs,$(VT_SWAP_VARS))

$(OUT)/vt_swap.odb: $(OUT)/vt_swap.hash
	$(OPENROAD) flow/vt_swap.tcl > $(OUT)/logs/vt_swap.log

# Final database, netlist, DEF and SPEF, from the routed database or its ECO

# Each level's settings name the stage (FINAL_FROM), which is passed to the
# script alone, so that a level's choice never reaches the block it calls.

final: $(OUT)/final.odb

$(OUT)/final.hash: $(OUT)/$(FINAL_FROM).odb flow/finish.tcl $(COMMON) FORCE
	$(call hash_inputs,$(FINAL_VARS))

$(OUT)/final.odb: $(OUT)/final.hash
	FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/finish.tcl > $(OUT)/logs/final.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $(OUT)/final.v \
	  > $(OUT)/reports/final_cells.txt

# GDS, with the kit's cell layouts and those of the hardened blocks

STREAM_GDS := $(foreach vt,$(FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach block,$(HARD_BLOCKS),build/$(block)/final.gds)

gds: $(OUT)/final.gds $(OUT)/final.png

$(OUT)/final.gds: $(OUT)/final.odb flow/stream.py $(STREAM_GDS)
	klayout -zz -r flow/stream.py -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(OUT)/final.def \
	  -rd "lefs=$(PICTURE_LEFS)" -rd "gds=$(STREAM_GDS)" -rd top=$(LEVEL) -rd "blocks=$(HARD_BLOCKS)" -rd allow_empty='fake.*' \
	  -rd out=$@ > $(OUT)/logs/stream.log 2>&1 || { tail -n 20 $(OUT)/logs/stream.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) scripts/gds_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $@ \
	  > $(OUT)/reports/final_gds_cells.txt || { tail -n 5 $(OUT)/reports/final_gds_cells.txt; exit 1; }

$(OUT)/final.png: $(OUT)/final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd layout=$(OUT)/final.def -rd "lefs=$(PICTURE_LEFS)" \
	  -rd out=$@ > $(OUT)/logs/picture_final.log 2>&1

# Views of a hardened block for the level above, one corner a session
#
# ABSTRACT_FROM names the stage they are written from: final for hand-off,
# or placed or cts to let the level above start early.

ABSTRACT_FROM ?= final
export ABSTRACT_FROM

# Each corner has a late model (setup) and an early one (hold), which the
# level above reads as -max and -min. Tools that take one view a corner
# (signoff's [[macro]] lib, the top's clock balancing, the hand-off) get a
# copy of the late one at SS and TT, where setup binds, and of the early one
# at FF, where hold does.
MODEL_CORNERS := SS TT FF
SINGLE_VIEW_SS := late
SINGLE_VIEW_TT := late
SINGLE_VIEW_FF := early
MODEL_VIEWS := $(foreach corner,$(MODEL_CORNERS),$(foreach view,late early,$(OUT)/$(LEVEL)_$(corner)_$(view).lib) \
  $(OUT)/$(LEVEL)_$(corner).lib)

# Data transitions in ps at which the input checks are characterised. The
# models' check tables are indexed by them, and STA interpolates between
# them and extrapolates from the last two beyond 500 ps.
MODEL_INPUT_SLEWS := 10 60 150 300 500
export MODEL_INPUT_SLEWS

abstract: $(OUT)/$(LEVEL).lef $(MODEL_VIEWS)

$(OUT)/abstract.hash: $(OUT)/$(ABSTRACT_FROM).odb flow/write_model.sh flow/abstract.tcl flow/model_sides.py $(COMMON) FORCE
	$(call hash_inputs,$(ABSTRACT_VARS))

# A level with hardened blocks times through their models, so its own model
# follows them too.
$(OUT)/abstract.hash: $(BLOCK_LIBS)

# The corners run side by side, one thread each.
define write_model
flow/write_model.sh $(1) $(MODEL_CLOCK_SLEW_$(1)) $(SINGLE_VIEW_$(1)) $(PYTHON_EXE) \
  > $(OUT)/logs/abstract_$(1).log 2>&1 & pids="$$pids $$!";
endef

$(OUT)/$(LEVEL).lef $(MODEL_VIEWS) &: $(OUT)/abstract.hash
	@test -n "$(MODEL_CLOCK_SLEW_SS)" -a -n "$(MODEL_CLOCK_SLEW_TT)" -a -n "$(MODEL_CLOCK_SLEW_FF)" \
	  || { echo "ERROR: $(LEVEL_SETTINGS) sets no MODEL_CLOCK_SLEW for every corner"; exit 1; }
	pids=; $(foreach corner,$(MODEL_CORNERS),$(call write_model,$(corner))) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed != 0 ]; then tail -n 3 $(foreach corner,$(MODEL_CORNERS),$(OUT)/logs/abstract_$(corner).log); exit 1; fi

ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) abstract LEVEL=$(word 2,$(subst /, ,$@))
endif

# Checks of a placed stage (CHECK_STAGE: global_place or placed)

CHECK_STAGE ?= placed

check: $(OUT)/$(CHECK_STAGE).odb
	CHECK_DB=$(OUT)/$(CHECK_STAGE).odb $(OPENROAD) flow/check.tcl > $(OUT)/logs/check_$(CHECK_STAGE).log \
	  || { tail -n 20 $(OUT)/logs/check_$(CHECK_STAGE).log; exit 1; }
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(OUT)/$(CHECK_STAGE).def
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $(OUT)/$(CHECK_STAGE).def

ci-flow:
	$(MAKE) global_place LEVEL=grid_engine
	$(MAKE) check LEVEL=grid_engine CHECK_STAGE=global_place
	NETLIST_DB=build/grid_engine/global_place.odb NETLIST_OUT=build/grid_engine/global_place.v \
	  openroad -no_splash -exit flow/write_netlist.tcl > build/grid_engine/logs/global_place_netlist.log
	python3 scripts/scan_shift.py build/grid_engine/global_place.v --out build/scan/grid_engine_global_place
	python3 scripts/scan_shift.py build/grid_engine/global_place.v --out build/scan/grid_engine_inject --inject cut
	python3 scripts/level_figures.py build/grid_engine/global_place.def --inject
	python3 scripts/approved_cells.py --lists $(CELLS) --self-test
	python3 scripts/check_floorplan.py --level grid_engine --def build/grid_engine/global_place.def --self-test
	$(PYTHON_EXE) scripts/gds_cells.py --lists $(CELLS) --self-test

# Own checks of a stage's netlist and DEF, with the blocks' netlists of the same stage

BLOCK_NETLISTS := $(foreach block,$(HARD_BLOCKS),build/$(block)/$(CHECK_STAGE).v)

scan-shift:
	python3 scripts/scan_shift.py $(OUT)/$(CHECK_STAGE).v $(BLOCK_NETLISTS) --out build/scan/$(LEVEL)_$(CHECK_STAGE)

figures:
	python3 scripts/level_figures.py $(OUT)/$(CHECK_STAGE).def

clean:
	rm -rf $(OUT)

# Checks across the levels, on the netlists and parasitics of the whole signoff runs

SIGNOFF_OUT := build/signoff
# TOP_SIGNOFF names the top's signoff run
TOP_SIGNOFF ?= pme_mesh
TOP_RUN := $(SIGNOFF_OUT)/$(TOP_SIGNOFF)
TOP_FINAL := $(TOP_RUN)/layout/final.v
BLOCK_FINAL := $(SIGNOFF_OUT)/grid_engine/layout/final.v
STA_OUT := build/sta$(if $(filter-out pme_mesh,$(TOP_SIGNOFF)),/$(TOP_SIGNOFF))
# The RTL whose workload run gives the top's activity
TOP_DESIGN := design.json
HANDOFF_DESIGN := design.json

.PHONY: flat-timing edge-agreement power-windows ir-sum

flat-timing:
	scripts/flat_timing.sh --top $(TOP_FINAL) --block $(BLOCK_FINAL) --out $(STA_OUT)/flat \
	  --top-spef '$(TOP_RUN)/parasitics/{corner}.spef' \
	  --block-spef '$(SIGNOFF_OUT)/grid_engine/parasitics/{corner}.spef'

# The top's own timing against flat timing across the engines' edge: setup at
# SS and hold at FF, on each engine's 20 worst crossings each way in either view
EDGE_LIMIT_PS := 5

edge-agreement:
	$(PYTHON_EXE) scripts/edge_agreement.py --top $(TOP_FINAL) --block $(BLOCK_FINAL) \
	  --top-spef '$(SIGNOFF_OUT)/pme_mesh/parasitics/{corner}.spef' \
	  --block-spef '$(SIGNOFF_OUT)/grid_engine/parasitics/{corner}.spef' \
	  --late 'build/grid_engine/grid_engine_{corner}_late.lib' \
	  --early 'build/grid_engine/grid_engine_{corner}_early.lib' --limit $(EDGE_LIMIT_PS)

power-windows:
	scripts/power_windows.sh --top $(TOP_FINAL) --block $(BLOCK_FINAL) --out $(STA_OUT)/power \
	  --top-spef $(TOP_RUN)/parasitics/TT.spef --block-spef $(SIGNOFF_OUT)/grid_engine/parasitics/TT.spef \
	  --design $(TOP_DESIGN)

ir-sum:
	python3 scripts/ir_sum.py --grid-engine $(SIGNOFF_OUT)/grid_engine --top $(TOP_RUN)

# Hand-off of both levels, after make signoff
#
# The partition's abstract and timing models are copied, not rewritten,
# because the top was closed against them. The top's own are written here
# from its final database, with the partition's views held as they are
# (make -o), so that a change to the model scripts since the signoff run
# cannot remake them under a signed-off top.

HANDOFF := build/handoff
HANDOFF_BLOCK_VIEWS := build/grid_engine/grid_engine.lef \
  $(foreach corner,$(MODEL_CORNERS),$(foreach view,_late _early,build/grid_engine/grid_engine_$(corner)$(view).lib) \
    build/grid_engine/grid_engine_$(corner).lib)
HANDOFF_TOP_RUN ?= pme_mesh
HANDOFF_TOP_OUT := build/$(HANDOFF_TOP_RUN)
HANDOFF_ARGS := --out $(HANDOFF) --signoff $(SIGNOFF_OUT) --top-run $(HANDOFF_TOP_RUN)

.PHONY: handoff handoff-check handoff-level offlist power-figures

handoff: handoff-check offlist power-figures
	$(MAKE) abstract LEVEL=pme_mesh OUT=$(HANDOFF_TOP_OUT) ABSTRACT_FROM=final $(addprefix -o ,$(HANDOFF_BLOCK_VIEWS)) \
	  -o $(HANDOFF_TOP_OUT)/final.odb
	$(MAKE) handoff-level LEVEL=grid_engine
	$(MAKE) handoff-level LEVEL=pme_mesh OUT=$(HANDOFF_TOP_OUT)

handoff-check:
	scripts/handoff.sh check $(HANDOFF_ARGS)

handoff-level:
	scripts/handoff.sh level $(LEVEL) --from $(OUT) $(HANDOFF_ARGS)

offlist:
	scripts/handoff.sh offlist $(HANDOFF_ARGS)

power-figures:
	scripts/power_windows.sh --top $(SIGNOFF_OUT)/$(HANDOFF_TOP_RUN)/layout/final.v --block $(BLOCK_FINAL) \
	  --top-spef $(SIGNOFF_OUT)/$(HANDOFF_TOP_RUN)/parasitics/TT.spef \
	  --block-spef $(SIGNOFF_OUT)/grid_engine/parasitics/TT.spef \
	  --out $(HANDOFF)/power --figures $(HANDOFF)/power.txt --design $(HANDOFF_DESIGN)

# Project checks

.PHONY: ci xcheck signoff

xcheck:
	scripts/xcheck.sh

signoff:
	scripts/signoff.sh

ci:
	scripts/ci.sh
