# ECO placement: new cells into free sites beside their fan-in, every
# existing cell locked, fillers taken out only where new cells go; then the
# new scan flops stitched into the chains of their clock, in balanced numbers
source $::env(ECO_DIR)/common.tcl

read_db $::env(ECO_OUT)/eco_clock.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [eco_insts]
set new [dict create]
foreach inst $added {
  dict set new [$inst getName] 1
}

# Start positions, each new flop drawn to its clock leaf's driver
set extra [dict create]
foreach inst $added {
  if {[is_register $inst]} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    dict set extra [$inst getName] [list {*}[center $driver] 2.0]
  }
}
set position [estimate_positions $added $extra]

foreach inst $added {
  set master [$inst getMaster]
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set placed [legalise_new $added PROGRESS_ECO_FILL_]
puts "eco: [dict get $placed kept] fillers kept, [llength [dict get $placed dropped]] taken out,\
  [dict get $placed filled] new fillers in the gaps"
write_lines $::env(ECO_OUT)/reports/eco_fillers_removed.txt [dict get $placed dropped]

# A new input on an existing signal that fans out through buffers takes the
# buffered copy whose driver stands nearest, so that the new loads spread
# over the tree instead of all hanging on its source.
proc buffer_tree {net} {
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set onward {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set owner [$iterm getInst]
        # Hold buffers are left out: they are weak and sit on short paths.
        if {[regexp {^(BUF|HB)} [[$owner getMaster] getName]] && ![string match progress_eco_* [$owner getName]]
            && ![string match hold* [$owner getName]]} {
          set output [[$owner findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
            lappend onward $output
          }
        }
      }
    }
    set frontier $onward
  }
  return $nets
}

set retapped 0
set trees [dict create]
foreach inst $added {
  set here [center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [string match progress_eco_* [$net getName]] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set key [$net getName]
    if {![dict exists $trees $key]} {
      dict set trees $key [buffer_tree $net]
    }
    set best $net
    set driver [driver_of $net]
    set best_gap [expr {$driver eq "" ? 1e18 : [distance $here [center $driver]]}]
    foreach candidate [dict get $trees $key] {
      set source [driver_of $candidate]
      if {$source eq ""} {
        continue
      }
      set gap [distance $here [center $source]]
      if {$gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco: $retapped new inputs moved to a nearer buffered copy of their signal"

# Scan: each group of new flops goes after the nearest flop of a chain on
# the same clock, in nearest-neighbour order, and the chain's next flop
# follows the group.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Next chain member after a net: the SI reached from it through buffers
proc si_after {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set onward {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set owner [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$owner getMaster] getName]]} {
          lappend onward [[$owner findITerm Y] getNet]
        }
      }
    }
    set frontier $onward
  }
  return ""
}

# Next chain member after a flop: the SI reached from its QN
proc chain_next {inst} {
  return [si_after [[$inst findITerm QN] getNet]]
}

# The top's chains, each traced from its scan_in port: the flops in order
# and the clock of the first. Chains of the engines start at an engine pin,
# not at a scan flop, and are left out.
set chain_flops [dict create]
set chain_clock [dict create]
set member [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port [$bterm getName]
  set iterm [si_after [$bterm getNet]]
  set flops {}
  while {$iterm ne "" && [llength $flops] < 100000} {
    set inst [$iterm getInst]
    lappend flops $inst
    dict set member [$inst getName] $port
    set iterm [chain_next $inst]
  }
  if {[llength $flops] > 0} {
    dict set chain_flops $port $flops
    dict set chain_clock $port [clock_root [lindex $flops 0]]
  }
}

# New flops per clock, and each chain's quota of them: a clock's chains end
# within one flop of each other, as the release's chains are (the
# scan-shift check holds them to that).
set new_by_clock [dict create]
foreach inst $added {
  if {[is_register $inst]} {
    dict lappend new_by_clock [clock_root $inst] $inst
  }
}
set quota [dict create]
dict for {root flops} $new_by_clock {
  set ports {}
  set total [llength $flops]
  dict for {port clock} $chain_clock {
    if {$clock eq $root} {
      lappend ports $port
      incr total [llength [dict get $chain_flops $port]]
    }
  }
  if {[llength $ports] == 0} {
    error "eco: no scan chain on clock $root for [[lindex $flops 0] getName]"
  }
  set floor [expr {$total / [llength $ports]}]
  set extra [expr {$total % [llength $ports]}]
  # The longer chains take the longer targets, so that no chain must shrink.
  set ports [lsort -command [list apply {{chains a b} {
    expr {[llength [dict get $chains $b]] - [llength [dict get $chains $a]]}
  }} $chain_flops] $ports]
  foreach port $ports {
    set target [expr {$floor + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
      incr extra -1
    }
    set room [expr {$target - [llength [dict get $chain_flops $port]]}]
    if {$room < 0} {
      error "eco: chain $port on $root is longer than its balanced length $target"
    }
    dict set quota $port $room
  }
}

# Each new flop goes after the nearest flop of a chain of its clock that has
# room left. The flops whose nearest and second nearest chain lie furthest
# apart choose first.
proc nearest_in_chain {here anchors} {
  set best ""
  foreach {candidate point} $anchors {
    set gap [distance $here $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $candidate]
    }
  }
  return $best
}
# Anchors: every flop of a chain but its last, with its centre
set anchors [dict create]
dict for {port flops} $chain_flops {
  set list {}
  foreach inst [lrange $flops 0 end-1] {
    lappend list $inst [center $inst]
  }
  dict set anchors $port $list
}
set choices {}
dict for {root flops} $new_by_clock {
  foreach inst $flops {
    set here [center $inst]
    set options {}
    dict for {port clock} $chain_clock {
      if {$clock eq $root} {
        set best [nearest_in_chain $here [dict get $anchors $port]]
        if {$best ne ""} {
          lappend options [list [lindex $best 0] $port [lindex $best 1]]
        }
      }
    }
    set options [lsort -real -index 0 $options]
    set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 0}]
    lappend choices [list $regret $inst $options]
  }
}
set groups [dict create]
set joined [dict create]
foreach choice [lsort -real -decreasing -index 0 $choices] {
  lassign $choice regret inst options
  set placed 0
  foreach option $options {
    lassign $option gap port anchor
    if {[dict get $quota $port] > 0} {
      dict incr quota $port -1
      dict lappend groups [$anchor getName] $inst
      dict incr joined $port
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "eco: no chain with room for [$inst getName]"
  }
}
set lengths {}
dict for {port flops} $chain_flops {
  set added_here [expr {[dict exists $joined $port] ? [dict get $joined $port] : 0}]
  lappend lengths "$port [dict get $chain_clock $port] [llength $flops] + $added_here"
}
write_lines $::env(ECO_OUT)/reports/eco_chains.txt $lengths

set lines {}
set successors {}
dict for {anchor_name members} $groups {
  set anchor [$block findInst $anchor_name]
  set successor [chain_next $anchor]
  set tail_net [$successor getNet]
  set enable [[$anchor findITerm SE] getNet]
  set here [center $anchor]
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_gap ""
    for {set index 0} {$index < [llength $members]} {incr index} {
      set gap [distance $here [center [lindex $members $index]]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
    }
    set inst [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $inst
    set here [center $inst]
  }
  set net $tail_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    set net [[$inst findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $net
  lappend lines "after [$anchor getName]: [lmap inst $order {$inst getName}] then [[$successor getInst] getName]"
  lappend successors [[$successor getInst] getName]
}
write_lines $::env(ECO_OUT)/reports/eco_scan.txt $lines
write_lines $::env(ECO_OUT)/reports/eco_scan_successors.txt $successors

set lines {}
foreach inst $added {
  lassign [center $inst] x y
  lassign [dict get $position [$inst getName]] ex ey
  lappend lines [format "%s %s %.3f %.3f %.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x - $ex) + abs($y - $ey)) / $dbu}]]
}
write_lines $::env(ECO_OUT)/reports/eco_places.txt $lines
puts "eco: [llength $added] new cells placed, [dict size $groups] scan insertions"
write_db $::env(ECO_OUT)/eco_place.odb
