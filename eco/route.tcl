# ECO route: the wires of every net whose pins changed destroyed, incremental
# global route, detailed route
source $::env(ECO_DIR)/common.tcl

set stage $::env(ECO_ROUTE_FROM)
read_db $::env(ECO_OUT)/$stage.odb
set block [ord::get_db_block]
global_connect

# Nets on new cells, and nets that lost a pin to the ECO. After a repair of
# the routed ECO only the repair's own cells count (ECO_ADDED_BEFORE lists
# the cells that were routed already).
set routed_before [dict create]
if {[info exists ::env(ECO_ADDED_BEFORE)]} {
  foreach name [read_lines $::env(ECO_ADDED_BEFORE)] {
    dict set routed_before $name 1
  }
}
set names {}
foreach inst [eco_insts] {
  if {[dict exists $routed_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
}
foreach list $::env(ECO_TOUCHED) {
  if {[file exists $list]} {
    lappend names {*}[read_lines $list]
  }
}
# Cells whose pins lost their access point in an earlier run of this route
# (ECO_ROUTE_BLOCKED) have their nets rerouted from the start.
if {[info exists ::env(ECO_ROUTE_BLOCKED)]} {
  foreach name [regexp -all -inline {\S+} $::env(ECO_ROUTE_BLOCKED)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: ECO_ROUTE_BLOCKED names $name, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
}
set names [lsort -unique $names]

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

if {[llength $names] == 0} {
  puts "eco: no net to reroute"
  write_lines $::env(ECO_OUT)/reports/$::env(ECO_ROUTE_TO)_rerouted.txt {}
  write_db $::env(ECO_OUT)/$::env(ECO_ROUTE_TO).odb
  exit
}

# The wires of the nets to reroute are destroyed first, and global_route
# then routes only the nets without wires, around every other net's wires
# and the blocks' obstructions; other nets keep their guides. (The router's
# incremental mode, started on this routed database, rerouted no net: in
# pme_mesh_progress-1 the new pins were joined only by the detailed router's
# straight guide patches, one of them through u_engine3's M2/M3 obstruction.)
set count 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
tee -file $::env(ECO_OUT)/logs/$::env(ECO_ROUTE_TO)_global.log \
  [list global_route -verbose -congestion_report_file $::env(ECO_OUT)/reports/$::env(ECO_ROUTE_TO)_congestion.rpt]
puts "eco: $count nets rerouted of [llength [$block getNets]]"

# Every net to reroute that has two or more pins now has a guide, and none
# lies inside a block's obstruction (guide_faults, eco/common.tcl).
set faults [guide_faults $names]
if {[llength $faults]} {
  error "eco: global route left [llength $faults] faults: [lrange $faults 0 9]"
}

proc drc_count {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    return -1
  }
  return [lindex $counts end]
}

# A stop with DRT-1231 names pins without an access point, on cells that
# the ECO may not have touched. In pme_mesh_progress-1 a second route in the
# same session, after such a stop, began at 29,101 markers against 2,895 and
# stalled at 464, so the stage stops instead and lists the cells for
# ECO_ROUTE_BLOCKED.
set log $::env(ECO_OUT)/logs/$::env(ECO_ROUTE_TO)_detailed.log
set failed [catch {
  tee -file $log [list detailed_route -save_guide_updates \
    -output_drc $::env(ECO_OUT)/reports/$::env(ECO_ROUTE_TO)_drc.rpt -droute_end_iter 64 -verbose 1]
} message]
set markers [drc_count $log]
if {$failed} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set blocked {}
  foreach {match pin_inst} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
    lappend blocked $pin_inst
  }
  write_lines $::env(ECO_OUT)/reports/$::env(ECO_ROUTE_TO)_blocked.txt [lsort -unique $blocked]
  error "eco: the route stopped: $message ($markers markers at its last count); cells with blocked pins:\
    [lsort -unique $blocked]"
}
if {$markers != 0} {
  write_db $::env(ECO_OUT)/$::env(ECO_ROUTE_TO)_markers.odb
  error "eco: the route ended with $markers markers (database kept as $::env(ECO_ROUTE_TO)_markers.odb)"
}
# Antenna check of the routed database, for the record (rerouted long nets
# can break the rule again; sign-off judges it)
tee -file $::env(ECO_OUT)/reports/$::env(ECO_ROUTE_TO)_antenna.txt {check_antennas}
write_lines $::env(ECO_OUT)/reports/$::env(ECO_ROUTE_TO)_rerouted.txt [lsort -unique $names]
write_db $::env(ECO_OUT)/$::env(ECO_ROUTE_TO).odb
