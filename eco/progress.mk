# Release 1.2: the PROGRESS register, as a functional ECO on release 1.1's
# routed top (make progress LEVEL=pme_mesh)
#
# The RTL and bench changes are patches that are applied to a copy under
# build/, so the release's own sources, flow and databases stay as they are.
# The copy is synthesised with the release's script and settings, and its
# netlist is the ECO's reference. Each ECO stage writes a database.

PROGRESS := build/pme_mesh_progress

ifneq ($(LEVEL),pme_mesh)
progress progress-src progress-synth progress-patch progress-base:
	$(MAKE) $@ LEVEL=pme_mesh
else
PROGRESS_SRC := $(PROGRESS)/src
PROGRESS_SOURCES := $(addprefix $(PROGRESS_SRC)/,$(SOURCES))
PROGRESS_TREE := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.rst))

# New flops by name pattern, and the existing flops whose clock leaves they
# join: the counters and the wider status word at the spine centre on the
# sequencer's and the status sender's leaves, each event flop under its
# source's tree, the APB copy under apb_clk.
ECO_CLOCK_TREES := atom_event* u_atom_input.* \
  result_event* u_result_stream.* \
  u_command_crossing.* u_sequencer.*|u_command_crossing.*|status_data* \
  status_data* u_sequencer.*|u_command_crossing.*|status_data* \
  u_apb_regs.* u_apb_regs.*
# New flops a clock leaf may take
ECO_LEAF_ADDED := 6
ECO_SCAN_MASTER := SDFHx1_ASAP7_75t_L
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_SETUP_MARGIN := 0
# Before the route the new nets are estimated from placement, so hold is
# repaired to a margin that the extracted route then uses up in part. In
# pme_mesh_progress-1 a margin of 10 ps came out at -8.5 ps on the routed
# ECO (new scan inputs), so the margin is 20.
ECO_PLACED_HOLD_MARGIN := 20
ECO_ROUTED_HOLD_MARGIN := 5
# Slew target of the electrical repair (ps), under the limit of 320 ps,
# since its buffers are routed and extracted after it
ECO_SLEW_TARGET := 270
export ECO_CLOCK_TREES ECO_LEAF_ADDED ECO_SCAN_MASTER ECO_HOLD_BUFFER ECO_SETUP_MARGIN

# Cells whose pins the detailed routes of pme_mesh_progress-1 (the first
# four), -3 (atom_data[233], on its SI) and -5 (snapshot_origin[4], on its
# SE) left without an access point (DRT-1231), though the ECO did not touch
# them
ECO_ROUTE_BLOCKED := u_frame_transform.coefficient\[1834\]$$_DFFE_PP_ u_sequencer.timer\[5\]$$_SDFF_PP0_ \
  gin_data\[111\]$$_DFFE_PP_ u_frame_transform.u_former.entry_sum\[2\]$$_DFFE_PP_ atom_data\[233\]$$_DFFE_PP_ \
  snapshot_origin\[4\]$$_DFFE_PP_
export ECO_ROUTE_BLOCKED

ECO_SCRIPTS := eco/common.tcl $(COMMON)
ECO_ENV = ECO_DIR=eco ECO_OUT=$(PROGRESS) OUT=$(PROGRESS)

.PHONY: progress progress-src progress-synth progress-patch progress-gds progress-base

progress-src: $(PROGRESS_SRC)/design.json
progress-synth: $(PROGRESS)/synth.v
progress-patch: $(PROGRESS)/patch.json
progress: $(PROGRESS)/final.gds $(PROGRESS)/final.png

# Patched copy of the sources, with a design file that names it

$(PROGRESS)/src.hash: $(PROGRESS_TREE) design.json eco/rtl.patch eco/tb.patch eco/design.py FORCE
	$(hash_inputs)

$(PROGRESS_SRC)/design.json: $(PROGRESS)/src.hash
	rm -rf $(PROGRESS_SRC)
	mkdir -p $(PROGRESS_SRC)
	cp -r rtl tb $(PROGRESS_SRC)/
	patch -d $(PROGRESS_SRC) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(PROGRESS_SRC) -p1 -s --no-backup-if-mismatch < eco/tb.patch
	python3 eco/design.py design.json $(PROGRESS_SRC) > $@.new && mv $@.new $@

# Synthesis of the copy, with the release's script and settings

# The copy's content follows from src.hash (the release's files and the
# patches), so that hash stands for the sources here.
$(PROGRESS)/synth.hash: $(PROGRESS_SRC)/design.json $(PROGRESS)/src.hash flow/synth.tcl flow/abc.script \
    flow/libs.tcl $(CELLS)/dont_use_cells.txt FORCE
	$(call hash_inputs,$(SYNTH_VARS) PROGRESS_SOURCES)

$(PROGRESS)/synth.v: $(PROGRESS)/synth.hash
	SOURCES="$(PROGRESS_SOURCES)" OUT=$(PROGRESS) yosys -c flow/synth.tcl > $(PROGRESS)/logs/synth.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $@ \
	  > $(PROGRESS)/reports/synth_cells.txt

# Changed and new registers, and the cones that the ECO copies

$(PROGRESS)/patch.hash: $(PROGRESS)/synth.v build/pme_mesh/synth.v eco/cones.py eco/netlist.py \
    scripts/scan_shift.py rtl/engine/grid_engine.sv FORCE
	$(call hash_inputs,ECO_SCAN_MASTER)

$(PROGRESS)/patch.json: $(PROGRESS)/patch.hash
	python3 eco/cones.py --base build/pme_mesh/synth.v --patched $(PROGRESS)/synth.v --top pme_mesh \
	  --block rtl/engine/grid_engine.sv --scan-master $(ECO_SCAN_MASTER) --out $@ \
	  > $(PROGRESS)/logs/cones.log || { tail -n 3 $(PROGRESS)/logs/cones.log; exit 1; }

# The release's top as make rebuilt it, against release-3's final netlist and DEF

progress-base:
	@mkdir -p $(PROGRESS)/reports
	sha256sum -c eco/release-1.1.sha256 | tee $(PROGRESS)/reports/base.txt

# ECO stages

$(PROGRESS)/logic.hash: build/pme_mesh/final.odb $(PROGRESS)/patch.json eco/logic.tcl $(ECO_SCRIPTS) FORCE
	$(call hash_inputs,$(COMMON_VARS))

$(PROGRESS)/eco_logic.odb: $(PROGRESS)/logic.hash
	$(ECO_ENV) ECO_START=build/pme_mesh/final.odb ECO_PATCH=$(PROGRESS)/patch.json \
	  $(OPENROAD) eco/logic.tcl > $(PROGRESS)/logs/eco_logic.log

$(PROGRESS)/clock.hash: $(PROGRESS)/eco_logic.odb eco/clock.tcl $(ECO_SCRIPTS) FORCE
	$(call hash_inputs,$(COMMON_VARS) ECO_CLOCK_TREES ECO_LEAF_ADDED)

$(PROGRESS)/eco_clock.odb: $(PROGRESS)/clock.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_logic_added.txt \
	  $(OPENROAD) eco/clock.tcl > $(PROGRESS)/logs/eco_clock.log

$(PROGRESS)/place.hash: $(PROGRESS)/eco_clock.odb eco/place.tcl $(ECO_SCRIPTS) FORCE
	$(call hash_inputs,$(COMMON_VARS) FILL_CELLS)

$(PROGRESS)/eco_place.odb: $(PROGRESS)/place.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_logic_added.txt \
	  $(OPENROAD) eco/place.tcl > $(PROGRESS)/logs/eco_place.log

# Slew and capacitance of the ECO's nets on placement estimates, by new
# buffers, so that the route joins them
$(PROGRESS)/electrical_placed.hash: $(PROGRESS)/eco_place.odb eco/electrical.tcl $(ECO_SCRIPTS) $(BLOCK_LIBS) FORCE
	$(call hash_inputs,$(COMMON_VARS) MAX_UTILIZATION ECO_SLEW_TARGET)

$(PROGRESS)/eco_electrical_placed.odb: $(PROGRESS)/electrical_placed.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_logic_added.txt ECO_ELECTRICAL_FROM=eco_place \
	  ECO_ELECTRICAL_TO=eco_electrical_placed ECO_ELECTRICAL_SPEF= \
	  ECO_TOUCHED=$(PROGRESS)/reports/eco_touched_nets.txt ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
	  $(OPENROAD) eco/electrical.tcl > $(PROGRESS)/logs/eco_electrical_placed.log

# Repair before the route, on the release's parasitics and placement
# estimates of the new nets
$(PROGRESS)/repair.hash: $(PROGRESS)/eco_electrical_placed.odb build/pme_mesh/final.spef eco/repair.tcl $(ECO_SCRIPTS) \
    $(BLOCK_LIBS) FORCE
	$(call hash_inputs,$(COMMON_VARS) MAX_UTILIZATION ECO_SETUP_MARGIN ECO_PLACED_HOLD_MARGIN ECO_HOLD_BUFFER)

$(PROGRESS)/eco_repair.odb: $(PROGRESS)/repair.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_electrical_placed_added.txt ECO_REPAIR_FROM=eco_electrical_placed \
	  ECO_REPAIR_TO=eco_repair \
	  ECO_REPAIR_SPEF=build/pme_mesh/final.spef ECO_HOLD_MARGIN=$(ECO_PLACED_HOLD_MARGIN) \
	  $(OPENROAD) eco/repair.tcl > $(PROGRESS)/logs/eco_repair.log

$(PROGRESS)/route.hash: $(PROGRESS)/eco_repair.odb eco/route.tcl $(ECO_SCRIPTS) FORCE
	$(call hash_inputs,$(ROUTE_VARS) ECO_ROUTE_BLOCKED)

$(PROGRESS)/eco_route.odb: $(PROGRESS)/route.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_repair_added.txt \
	  ECO_TOUCHED=$(PROGRESS)/reports/eco_touched_nets.txt ECO_ROUTE_FROM=eco_repair ECO_ROUTE_TO=eco_route \
	  $(OPENROAD_ROUTE) eco/route.tcl > $(PROGRESS)/logs/eco_route.log

$(PROGRESS)/eco_route.spef: $(PROGRESS)/eco_route.odb flow/extract.tcl
	OUT=$(PROGRESS) EXTRACT_STAGE=eco_route $(OPENROAD) flow/extract.tcl > $(PROGRESS)/logs/extract_eco_route.log

# Slew and capacitance on the ECO's own extracted parasitics, by new buffers
$(PROGRESS)/electrical.hash: $(PROGRESS)/eco_route.odb $(PROGRESS)/eco_route.spef eco/electrical.tcl $(ECO_SCRIPTS) \
    $(BLOCK_LIBS) FORCE
	$(call hash_inputs,$(COMMON_VARS) MAX_UTILIZATION ECO_SLEW_TARGET)

$(PROGRESS)/eco_electrical.odb: $(PROGRESS)/electrical.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_repair_added.txt ECO_ELECTRICAL_FROM=eco_route \
	  ECO_ELECTRICAL_TO=eco_electrical ECO_ELECTRICAL_SPEF=$(PROGRESS)/eco_route.spef \
	  ECO_TOUCHED=$(PROGRESS)/reports/eco_touched_nets.txt ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
	  $(OPENROAD) eco/electrical.tcl > $(PROGRESS)/logs/eco_electrical.log

# Timing repair on the ECO's own extracted parasitics, and a route of what
# the two repairs add
$(PROGRESS)/repair_routed.hash: $(PROGRESS)/eco_electrical.odb $(PROGRESS)/eco_route.spef eco/repair.tcl $(ECO_SCRIPTS) \
    $(BLOCK_LIBS) FORCE
	$(call hash_inputs,$(COMMON_VARS) MAX_UTILIZATION ECO_SETUP_MARGIN ECO_ROUTED_HOLD_MARGIN ECO_HOLD_BUFFER)

$(PROGRESS)/eco_repair_routed.odb: $(PROGRESS)/repair_routed.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_electrical_added.txt ECO_REPAIR_FROM=eco_electrical \
	  ECO_REPAIR_TO=eco_repair_routed ECO_REPAIR_SPEF=$(PROGRESS)/eco_route.spef \
	  ECO_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN) $(OPENROAD) eco/repair.tcl > $(PROGRESS)/logs/eco_repair_routed.log

$(PROGRESS)/route_repaired.hash: $(PROGRESS)/eco_repair_routed.odb eco/route.tcl $(ECO_SCRIPTS) FORCE
	$(call hash_inputs,$(ROUTE_VARS))

$(PROGRESS)/eco_final_route.odb: $(PROGRESS)/route_repaired.hash
	$(ECO_ENV) ECO_ADDED=$(PROGRESS)/reports/eco_repair_routed_added.txt \
	  ECO_ADDED_BEFORE=$(PROGRESS)/reports/eco_repair_added.txt ECO_TOUCHED= \
	  ECO_ROUTE_FROM=eco_repair_routed ECO_ROUTE_TO=eco_final_route ECO_ROUTE_BLOCKED= \
	  $(OPENROAD_ROUTE) eco/route.tcl > $(PROGRESS)/logs/eco_final_route.log

# Final database, netlist, DEF and SPEF, and the GDS

# Fillers in every empty site, the removed gates' sites among them (in
# pme_mesh_progress-3 two stretches of n-well were left without a tap)
$(PROGRESS)/fill.hash: $(PROGRESS)/eco_final_route.odb eco/fill.tcl $(ECO_SCRIPTS) FORCE
	$(call hash_inputs,$(COMMON_VARS) FILL_CELLS)

$(PROGRESS)/eco_fill.odb: $(PROGRESS)/fill.hash
	$(ECO_ENV) ECO_FILL_FROM=eco_final_route $(OPENROAD) eco/fill.tcl > $(PROGRESS)/logs/eco_fill.log

$(PROGRESS)/final.hash: $(PROGRESS)/eco_fill.odb flow/finish.tcl $(COMMON) FORCE
	$(call hash_inputs,$(COMMON_VARS))

$(PROGRESS)/final.odb: $(PROGRESS)/final.hash
	OUT=$(PROGRESS) FINAL_FROM=eco_fill $(OPENROAD) flow/finish.tcl > $(PROGRESS)/logs/final.log
	python3 scripts/approved_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $(PROGRESS)/final.v \
	  > $(PROGRESS)/reports/final_cells.txt

$(PROGRESS)/final.gds: $(PROGRESS)/final.odb flow/stream.py $(STREAM_GDS)
	klayout -zz -r flow/stream.py -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(PROGRESS)/final.def \
	  -rd "lefs=$(PICTURE_LEFS)" -rd "gds=$(STREAM_GDS)" -rd top=pme_mesh -rd "blocks=$(HARD_BLOCKS)" \
	  -rd allow_empty='fake.*' -rd out=$@ > $(PROGRESS)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(PROGRESS)/logs/stream.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) scripts/gds_cells.py --lists $(CELLS) $(addprefix --allow ,$(ALLOWED_MACROS)) $@ \
	  > $(PROGRESS)/reports/final_gds_cells.txt || { tail -n 5 $(PROGRESS)/reports/final_gds_cells.txt; exit 1; }

# Clock figures: the touched leaves before and after, and each new flop's
# wire, one corner a session
.PHONY: progress-clock-figures
define progress_clock_report
$(ECO_ENV) CORNERS=$(1) REPORT_DB=$(2) REPORT_SPEF=$(3) REPORT_OUT=$(PROGRESS)/reports/clock_$(4)_$(1).txt \
  $(OPENROAD) eco/report.tcl > $(PROGRESS)/logs/clock_$(4)_$(1).log 2>&1 & pids="$$pids $$!";
endef

progress-clock-figures: $(PROGRESS)/final.odb
	pids=; $(foreach corner,SS FF,$(call progress_clock_report,$(corner),build/pme_mesh/final.odb,build/pme_mesh/final.spef,before) \
	  $(call progress_clock_report,$(corner),$(PROGRESS)/final.odb,$(PROGRESS)/final.spef,after)) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed != 0 ]; then tail -n 3 $(PROGRESS)/logs/clock_*.log; exit 1; fi
	python3 eco/clock_figures.py --folder $(PROGRESS)/reports | tee $(PROGRESS)/reports/eco_clock_figures.txt

$(PROGRESS)/final.png: $(PROGRESS)/final.odb eco/picture.py eco/marks.py
	python3 eco/marks.py $(PROGRESS)/final.def $(PROGRESS)/reports/eco_repair_routed_added.txt \
	  > $(PROGRESS)/reports/eco_marks.txt
	klayout -zz -r eco/picture.py -rd layout=$(PROGRESS)/final.def -rd "lefs=$(PICTURE_LEFS)" \
	  -rd marks=$(PROGRESS)/reports/eco_marks.txt -rd out=$@ > $(PROGRESS)/logs/picture_final.log 2>&1

endif
