# Timing ECO on the routed database: repair against extracted parasitics,
# then route only what changed
source $::env(FLOW_DIR)/common.tcl
load_stage $out/routed.odb 1
set block [ord::get_db_block]
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $out/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells that may move: the new and resized ones only
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# Slew and capacitance are repaired with a margin: without one, grid_engine's
# first ECO left 11 pins up to 4.2 ps over the 0.32 ns limit at FF in
# signoff's timing (run grid_engine-signoff-1).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a changed cell are rerouted
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the ECO didn't touch but whose old wires block a new cell's pins. The
# wires of each such pin's net are destroyed too, and the route is run again.
proc pin_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  return [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
}
# Signal nets named in the router's violation report
proc drc_nets {report} {
  set block [ord::get_db_block]
  set f [open $report]
  set text [read $f]
  close $f
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in $report"
    }
    if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}
for {set attempt 1} {1} {incr attempt} {
  set log $out/logs/eco_route_$attempt.log
  set failed [catch {
    tee -file $log [list detailed_route -save_guide_updates \
      -output_drc $out/reports/eco_drc.rpt -droute_end_iter 30 -verbose 1]
  } message]
  if {!$failed} {
    # A route that ends with violations is run again with the wires of each
    # net in a violation destroyed: grid_engine's second ECO (211 hold
    # buffers) ended with 62 shorts and spacing markers on M2 between new
    # buffers' nets and old wires, which 60 more iterations did not move.
    set nets [drc_nets $out/reports/eco_drc.rpt]
    if {![llength $nets]} {
      break
    }
    if {$attempt >= 4} {
      puts "eco: [llength $nets] nets still in router violations after $attempt routes"
      break
    }
    foreach net $nets {
      puts "eco: in a router violation: wires of [$net getName] destroyed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    continue
  }
  set f [open $log]
  set text [read $f]
  close $f
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || ![llength $pins]} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set net [pin_net $pin]
    puts "eco: no access point at $pin: wires of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $out/eco.odb
