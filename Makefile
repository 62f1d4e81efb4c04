# pme_mesh implementation flow, run from the project root (make place LEVEL=grid_engine)
#
# A stage reruns when the content of its inputs changes, not their dates. Each
# stage depends on a .hash file of its inputs, which is rewritten only when
# the hashes differ.

LEVEL ?= grid_engine
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

OUT := build/$(LEVEL)
CELLS := build/cells
LEVEL_SETTINGS := flow/$(LEVEL).mk

include $(LEVEL_SETTINGS)

export LEVEL OUT THREADS FLOW_HOME
export FLOW_DIR := flow
export CELL_LISTS := $(CELLS)
export SDC := constraints/$(LEVEL).sdc
export SOURCES BLACKBOX_MODULES BLACKBOX_PARAMETERS MACRO_LEFS MACRO_LIBS HARD_BLOCKS
export SYNTH_VT SYNTH_DONT_USE FLOW_DONT_USE CLOCK_PERIOD TIE_HIGH TIE_LOW
export PLACE_DENSITY MAX_UTILIZATION SCAN_CHAINS SCAN_AVOID_LAST TOP_ROUTING_LAYER
export CORNERS := SS FF

OPENROAD := openroad -no_splash -threads $(THREADS) -exit
COMMON := flow/common.tcl flow/libs.tcl $(SDC) $(LEVEL_SETTINGS) $(CELLS)/dont_use_cells.txt

.PHONY: cells synth floorplan pdn global_place place abstract check ci-flow clean FORCE
.DELETE_ON_ERROR:

# Rewrite a stage's input hash only when it changes
define hash_inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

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

$(OUT)/synth.hash: $(SOURCES) flow/synth.tcl flow/abc.script flow/libs.tcl $(LEVEL_SETTINGS) $(CELLS)/dont_use_cells.txt FORCE
	$(hash_inputs)

$(OUT)/synth.v: $(OUT)/synth.hash
	yosys -c flow/synth.tcl > $(OUT)/logs/synth.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $@ \
	  > $(OUT)/reports/synth_cells.txt

# Floorplan, with the scan flops swapped in

floorplan: $(OUT)/floorplan.odb

$(OUT)/floorplan.hash: $(OUT)/synth.v flow/$(LEVEL)/floorplan.tcl flow/scan.tcl $(COMMON) $(BLOCK_VIEWS) FORCE
	$(hash_inputs)

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	$(OPENROAD) flow/$(LEVEL)/floorplan.tcl > $(OUT)/logs/floorplan.log

# Power grid

pdn: $(OUT)/power.odb

$(OUT)/power.hash: $(OUT)/floorplan.odb flow/$(LEVEL)/pdn.tcl $(COMMON) FORCE
	$(hash_inputs)

$(OUT)/power.odb: $(OUT)/power.hash
	$(OPENROAD) flow/$(LEVEL)/pdn.tcl > $(OUT)/logs/pdn.log

# Global placement, with the scan chains stitched

global_place: $(OUT)/global_place.odb

$(OUT)/global_place.hash: $(OUT)/power.odb flow/global_place.tcl flow/scan.tcl $(COMMON) FORCE
	$(hash_inputs)

$(OUT)/global_place.odb: $(OUT)/global_place.hash
	$(OPENROAD) flow/global_place.tcl > $(OUT)/logs/global_place.log

# Repair and detailed placement

place: $(OUT)/placed.odb $(OUT)/placed.png

$(OUT)/place.hash: $(OUT)/global_place.odb flow/place.tcl $(COMMON) FORCE
	$(hash_inputs)

$(OUT)/placed.odb: $(OUT)/place.hash
	$(OPENROAD) flow/place.tcl > $(OUT)/logs/place.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $(OUT)/placed.v \
	  > $(OUT)/reports/placed_cells.txt

PICTURE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

$(OUT)/placed.png: $(OUT)/placed.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd layout=$(OUT)/placed.def -rd "lefs=$(PICTURE_LEFS)" \
	  -rd out=$@ > $(OUT)/logs/picture.log 2>&1

# Views of a hardened block for the level above, one corner a session

abstract: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_SS.lib $(OUT)/$(LEVEL)_TT.lib $(OUT)/$(LEVEL)_FF.lib

$(OUT)/abstract.hash: $(OUT)/placed.odb flow/abstract.tcl $(COMMON) FORCE
	$(hash_inputs)

$(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_SS.lib $(OUT)/$(LEVEL)_TT.lib $(OUT)/$(LEVEL)_FF.lib &: $(OUT)/abstract.hash
	CORNERS=SS $(OPENROAD) flow/abstract.tcl > $(OUT)/logs/abstract_SS.log
	CORNERS=TT $(OPENROAD) flow/abstract.tcl > $(OUT)/logs/abstract_TT.log
	CORNERS=FF $(OPENROAD) flow/abstract.tcl > $(OUT)/logs/abstract_FF.log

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
	python3 scripts/approved_cells.py --lists $(CELLS) --self-test
	python3 scripts/check_floorplan.py --level grid_engine --def build/grid_engine/global_place.def --self-test

clean:
	rm -rf $(OUT)

# Project checks

.PHONY: ci xcheck

xcheck:
	scripts/xcheck.sh

ci:
	scripts/ci.sh
