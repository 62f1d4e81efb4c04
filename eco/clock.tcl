# ECO clock: each new flop on the nearest leaf of the tree that clocks its
# neighbours. No clock buffer is added or moved.
source $::env(ECO_DIR)/common.tcl

read_db $::env(ECO_OUT)/eco_logic.odb
set block [ord::get_db_block]

set registers {}
foreach name [read_lines $::env(ECO_OUT)/reports/eco_registers.txt] {
  lappend registers [$block findInst $name]
}
set new [dict create]
foreach inst $registers {
  dict set new [$inst getName] 1
}
set position [estimate_positions [eco_insts]]

# Existing flops by tree rule: ECO_CLOCK_TREES pairs a pattern of new flops
# with patterns (split by |) of the existing flops whose leaves they join.
set rules $::env(ECO_CLOCK_TREES)
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  foreach {pattern neighbour} $rules {
    foreach alternative [split $neighbour |] {
      if {[string match $alternative [$inst getName]]} {
        dict lappend neighbours $neighbour [list $inst [center $inst] $clock]
        break
      }
    }
  }
}

set lines {}
set taken [dict create]
foreach inst $registers {
  set name [$inst getName]
  set rule ""
  foreach {pattern neighbour} $rules {
    if {[string match $pattern $name]} {
      set rule $neighbour
      break
    }
  }
  if {$rule eq "" || ![dict exists $neighbours $rule]} {
    error "eco: no clock tree rule with existing flops for $name"
  }
  # Nearest neighbour whose leaf has room: a leaf takes at most
  # ECO_LEAF_ADDED new flops, so that its slew and its flops' latency barely move.
  set here [dict get $position $name]
  set best ""
  foreach candidate [dict get $neighbours $rule] {
    set leaf_name [[lindex $candidate 2] getName]
    if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= $::env(ECO_LEAF_ADDED)} {
      continue
    }
    set gap [distance $here [lindex $candidate 1]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap {*}$candidate]
    }
  }
  if {$best eq ""} {
    error "eco: every leaf of rule $rule is full"
  }
  lassign $best gap neighbour neighbour_place leaf
  dict incr taken [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  set driver [driver_of $leaf]
  set reach 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $new [[$iterm getInst] getName]]} {
      set reach [expr {max($reach, [distance [center $driver] [center [$iterm getInst]]])}]
    }
  }
  lappend lines [format "%s leaf %s driver %s neighbour %s leaf_reach_um %.1f" $name [$leaf getName] \
    [$driver getName] [$neighbour getName] [expr {double($reach) / [$block getDbUnitsPerMicron]}]]
}

write_lines $::env(ECO_OUT)/reports/eco_clock.txt $lines
puts "eco: [llength $registers] flops on existing clock leaves"
write_db $::env(ECO_OUT)/eco_clock.odb
