# grid_engine floorplan: die, register files, pins, taps and scan flops
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

read_physical
read_timing
read_verilog $out/synth.v
link_design $level
read_constraints

# Die and core
#
# The size is derived in doc/floorplan.rst.

set die_width 163.728
set die_height 109.89
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Register files
#
# Two facing pairs flush with the north edge, banks 0 and 1 west, 2 and 3 east.
# In each pair the MY bank has its pins on its east side and the R0 bank on its
# west side, both toward a shared channel that holds the accumulate pipelines
# and the hold buffers in front of the macro inputs.

set macro_width 8.36
set macro_height 33.6
set channel 18.036
# The banks sit on the 48 nm M4 grid so that their pins meet the tracks,
# a few nanometres below the core edge.
set macro_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set pair_x [list $core_left [expr {$core_right - 2 * $macro_width - $channel}]]

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
foreach bank $banks pair {0 0 1 1} side {0 1 0 1} {
  set x [expr {[lindex $pair_x $pair] + $side * ($macro_width + $channel)}]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name $bank -location [list $x $macro_y] -orientation $orientation -exact
}

# Pins
#
# Every pin is on the south edge on M5, in data-flow order from west to east,
# with the clock at the middle of the edge.

set groups {
  {pkt_valid pkt_data*}
  {sum_valid sum_data*}
  {gout_valid gout_data*}
  {gin_valid gin_data*}
  {ctl_phase* ctl_id* ctl_credit clk_en rst_n}
  {scan_en scan_in* scan_out*}
}
set pins {}
foreach group $groups {
  foreach pattern $group {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend pins {*}[lsort -dictionary $names]
  }
}
set pins [linsert $pins [expr {[llength $pins] / 2}] clk]

set track 0.048
set pin_span [expr {$core_right - $core_left - 4.0}]
set pin_pitch [expr {floor($pin_span / [llength $pins] / $track) * $track}]
set middle [expr {0.012 + round(($die_width / 2 - 0.012) / $track) * $track}]
set middle_index [expr {[llength $pins] / 2}]
set index 0
foreach pin $pins {
  set x [expr {$middle + ($index - $middle_index) * $pin_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
  incr index
}

# Taps and row cuts around the register files

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Scan flops

scan_swap

write_db $out/floorplan.odb
