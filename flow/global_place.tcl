# Timing-driven global placement, then scan stitching by location
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage $out/power.odb

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_AVOID_LAST)
global_connect

estimate_parasitics -placement
report_stage global_place
write_db $out/global_place.odb
