# Abstract and timing model of a hardened block, for one corner
source $::env(FLOW_DIR)/common.tcl

# The model is written without input drivers, because write_timing_model
# counts the clock port's driver into every arc.
set ::timing_model_view 1
load_stage $out/placed.odb
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
