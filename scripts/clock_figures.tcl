# Clock figures of a top database: latency per local tree, the engines' pins,
# skew across the hierarchy and the uncommon clock path of the worst paths
# between local trees, at each corner
#
#   FIGURE_DB=build/pme_mesh/cts.odb FIGURE_PARASITICS=global_route \
#     openroad -exit scripts/clock_figures.tcl   (with the flow's variables set)
#
# CORNERS names one corner (SS or FF). FIGURE_PARASITICS is placement,
# global_route or a SPEF path with {corner} for the corner's name.
# FIGURE_ENGINE_DERATE scales the engines' clock_tree_path values: 1.05 for
# views written without derates, 1.0 for late views.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_db $::env(FIGURE_DB)
read_timing
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set block [ord::get_db_block]
set parasitics $::env(FIGURE_PARASITICS)
set engine_derate [expr {double($::env(FIGURE_ENGINE_DERATE))}]
set path_count [expr {[info exists ::env(FIGURE_PATHS)] ? $::env(FIGURE_PATHS) : 2000}]

if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef [string map [list {{corner}} $::env(CORNERS)] $parasitics]
}

proc fail {message} {
  puts "clock figures: FAIL: $message"
  exit 1
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock path of a pin, from the pin up to the port, as driver instances
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set i 0} {$i < 200 && $net ne "NULL"} {incr i} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set inst [$driver getInst]
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $path
    }
  }
  return $path
}

# The clock port above a pin
proc clock_port {iterm} {
  set path [clock_path $iterm]
  set net [expr {[llength $path] ? [[[lindex $path end] findITerm [expr {[string match ICG* [[[lindex $path end] getMaster] getName]] ? "CLK" : "A"}]] getNet] : [$iterm getNet]}]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# The local tree root of a pin: the lowest gate, root buffer or trunk cell
proc local_root {iterm} {
  foreach inst [clock_path $iterm] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkroot_* $name] \
          || [string match clktap* $name] || [string match clkspine* $name] || [string match clkbranch* $name]} {
      return $name
    }
  }
  return "port"
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc engine_tree {corner} {
  # The late model where there is one, since the arrivals here are late
  set lib build/grid_engine/grid_engine_${corner}_late.lib
  if {![file exists $lib]} {
    set lib build/grid_engine/grid_engine_$corner.lib
  }
  if {![file exists $lib]} {
    fail "no $lib"
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
          $text -> value]} {
      fail "no ${kind}_clock_tree_path in $lib"
    }
    lappend values $value
  }
  return $values
}

# Register clock pins of the top, with their tree
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend sinks [list $iterm $pin [local_root $iterm]]
}
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grid_engine"} {
    lappend engines $inst
  }
}
if {[llength $sinks] == 0 || [llength $engines] != 4} {
  fail "found [llength $sinks] register clock pins and [llength $engines] engines"
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  fail "one corner a session, not $corner"
}
puts "clock figures: corner $corner, parasitics $parasitics"

proc arrival {pin {kind max}} {
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Local trees of clk
set trees [dict create]
set tree_pins [dict create]
foreach entry $sinks {
  lassign $entry iterm pin root
  if {[clock_port $iterm] ne "clk"} {
    continue
  }
  dict lappend trees $root [arrival $pin]
  dict lappend tree_pins $root [list [arrival $pin] [get_full_name $pin]]
}
set all {}
puts [format "  %-48s %6s %8s %8s %8s %8s" tree sinks min mean max spread]
foreach root [lsort [dict keys $trees]] {
  set values [lsort -real [dict get $trees $root]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  lappend all {*}$values
  puts [format "  %-48s %6d %8.1f %8.1f %8.1f %8.1f" $root [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
set all [lsort -real $all]
foreach root [lsort [dict keys $trees]] {
  set pins [lsort -real -index 0 [dict get $tree_pins $root]]
  if {[lindex $pins end 0] - [lindex $pins 0 0] > 40.0} {
    puts "  wide tree $root: earliest [lrange $pins 0 2], latest [lrange $pins end-2 end]"
  }
}

# Engines: pin arrival and transition, and their registers' window
lassign [engine_tree $corner] tree_min tree_max
set engine_low 1e9
set engine_high -1e9
foreach inst $engines {
  set pin [pin_of [$inst findITerm clk]]
  set at [arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set low [expr {$at + $engine_derate * $tree_min}]
  set high [expr {$at + $engine_derate * $tree_max}]
  set engine_low [expr {min($engine_low, $low)}]
  set engine_high [expr {max($engine_high, $high)}]
  puts [format "  engine %-9s pin %7.1f ps, transition %5.1f ps, registers %7.1f to %7.1f ps" \
    [$inst getName] $at $slew $low $high]
}
set low [expr {min([lindex $all 0], $engine_low)}]
set high [expr {max([lindex $all end], $engine_high)}]
puts [format "  top registers %.1f to %.1f ps (skew %.1f), with the engines %.1f to %.1f ps (core skew %.1f)" \
  [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] $low $high [expr {$high - $low}]]

# Uncommon clock path of the worst setup paths between two local trees of
# the top: each side from the last cell that both clock paths share
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  # The path's pins begin with the launch clock's network
  set start ""
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      set inst [$block findInst [string range $name 0 end-4]]
      if {$inst ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        set start $name
        break
      }
    }
  }
  lappend ends [list $start [get_full_name [$path_end pin]] [$path_end slack]]
}
set rows {}
set gate_ends 0
foreach end $ends {
  lassign $end start_name end_name slack
  if {$start_name eq ""} {
    continue
  }
  set start_inst [$block findInst [string range $start_name 0 [expr {[string last / $start_name] - 1}]]]
  set end_inst [$block findInst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]]
  if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
    continue
  }
  if {[string match ICG* [[$end_inst getMaster] getName]]} {
    incr gate_ends
    continue
  }
  set launch [$start_inst findITerm CLK]
  set capture [$end_inst findITerm CLK]
  if {$launch eq "NULL" || $capture eq "NULL" || [$launch getNet] eq "NULL" || [$capture getNet] eq "NULL"} {
    continue
  }
  set launch_root [local_root $launch]
  set capture_root [local_root $capture]
  if {$launch_root eq $capture_root || $launch_root eq "port" || $capture_root eq "port"} {
    continue
  }
  set launch_path [clock_path $launch]
  set capture_path [clock_path $capture]
  set common ""
  foreach inst $launch_path {
    if {[lsearch -exact $capture_path $inst] >= 0} {
      set common $inst
      break
    }
  }
  if {$common eq ""} {
    set common_late 0.0
    set common_early 0.0
  } else {
    set output [pin_of [lindex [lmap iterm [$common getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]
    set common_late [arrival $output max]
    set common_early [arrival $output min]
  }
  set launch_uncommon [expr {[arrival [pin_of $launch] max] - $common_late}]
  set capture_uncommon [expr {[arrival [pin_of $capture] min] - $common_early}]
  lappend rows [list $slack $launch_uncommon $capture_uncommon $launch_root $capture_root \
    [expr {$common eq "" ? "port" : [$common getName]}] $start_name $end_name]
}
puts "  register paths between local trees among the worst [llength $ends] endpoints: [llength $rows] ($gate_ends clock-gate enables left out)"
if {![llength $rows]} {
  fail "no register path between two local trees among the worst [llength $ends] endpoints: raise FIGURE_PATHS"
}
set worst_uncommon 0.0
set worst_loss 0.0
foreach row $rows {
  lassign $row slack launch capture
  set worst_uncommon [expr {max($worst_uncommon, $launch, $capture)}]
  set worst_loss [expr {max($worst_loss, $launch * 0.05 / 1.05 + $capture * 0.05 / 0.95)}]
}
puts [format "  worst uncommon clock path %.1f ps, worst derate loss %.1f ps" $worst_uncommon $worst_loss]
puts [format "  %8s %9s %9s %6s  %-36s %-36s %s" slack launch capture loss "launch tree" "capture tree" "common cell"]
foreach row [lrange [lsort -real -index 0 $rows] 0 14] {
  lassign $row slack launch capture launch_root capture_root common
  puts [format "  %8.1f %9.1f %9.1f %6.1f  %-36s %-36s %s" $slack $launch $capture \
    [expr {$launch * 0.05 / 1.05 + $capture * 0.05 / 0.95}] $launch_root $capture_root $common]
}
puts "  by uncommon path:"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
  lassign $row slack launch capture launch_root capture_root common
  puts [format "  %8.1f %9.1f %9.1f %6.1f  %-36s %-36s %s" $slack $launch $capture \
    [expr {$launch * 0.05 / 1.05 + $capture * 0.05 / 0.95}] $launch_root $capture_root $common]
}
