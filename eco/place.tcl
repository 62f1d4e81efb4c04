# ECO placement: new cells into free sites beside their fan-in, every
# existing cell locked, fillers taken out only where new cells go; then the
# new scan flops stitched into the nearest chain of their clock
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

# Next chain member after a flop: the SI reached from its QN through buffers
proc chain_next {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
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

set chains [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  dict lappend chains [clock_root $inst] [list $inst [center $inst]]
}

set groups [dict create]
foreach inst $added {
  if {![is_register $inst]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $chains $root]} {
    error "eco: no scan chain on clock $root for [$inst getName]"
  }
  set here [center $inst]
  set best ""
  foreach candidate [dict get $chains $root] {
    set gap [distance $here [lindex $candidate 1]]
    if {($best eq "" || $gap < [lindex $best 0]) && [chain_next [lindex $candidate 0]] ne ""} {
      set best [list $gap [lindex $candidate 0]]
    }
  }
  dict lappend groups [[lindex $best 1] getName] $inst
}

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
