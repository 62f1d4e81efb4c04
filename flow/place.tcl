# Electrical repair, detailed placement and setup repair
source $::env(FLOW_DIR)/common.tcl
load_stage $out/global_place.odb

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage place
tee -file $out/reports/place_worst_path.txt -quiet {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1}
write_db $out/placed.odb
write_verilog $out/placed.v
write_def $out/placed.def
