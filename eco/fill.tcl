# ECO fill: filler cells in every empty site of the routed ECO. The gates
# that the logic stage removed leave their sites empty, which breaks the
# n-well along the row and cuts a stretch of it off from its tap. Fillers
# carry no signal pin and no metal but the rails, so the routed wires stay
# as they are.
source $::env(ECO_DIR)/common.tcl

read_db $::env(ECO_OUT)/$::env(ECO_FILL_FROM).odb
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement -prefix PROGRESS_ECO_GAP_ $::env(FILL_CELLS)
global_connect
set added [expr {[llength [$block getInsts]] - $before}]
set names {}
foreach inst [$block getInsts] {
  if {[string match PROGRESS_ECO_GAP_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
write_lines $::env(ECO_OUT)/reports/eco_fill_added.txt $names
puts "eco: $added fillers in empty sites"
write_db $::env(ECO_OUT)/eco_fill.odb
