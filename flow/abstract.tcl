# Abstract and timing model of a hardened block, for one corner
source $::env(FLOW_DIR)/common.tcl

# The model is written without input drivers, because write_timing_model
# counts the clock port's driver into every arc.
set ::timing_model_view 1
load_stage $out/placed.odb

# Trial clock tree
#
# Until the block has its own tree, an unbuffered gated clock would put about
# 8 ns of clock path into the model. A tree is built in this session only, so
# that the model carries a latency of the right size. The database is not
# written back.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
