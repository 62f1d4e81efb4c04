# Shared by the ECO stages
package require json

source $::env(FLOW_DIR)/common.tcl

proc read_json {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [json::json2dict $text]
}

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc read_lines {path} {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  if {$text eq ""} {
    return {}
  }
  return [split $text \n]
}

# Instances that the ECO added up to the stage read (ECO_ADDED lists them)
proc eco_insts {} {
  set block [ord::get_db_block]
  set insts {}
  foreach name [read_lines $::env(ECO_ADDED)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: added instance $name is not in the database"
    }
    lappend insts $inst
  }
  return $insts
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Positions of new cells: each at the mean of the nets it joins, where a
# net's place is that of its existing pins (its driver alone on a net of
# more than 30) and of the other new cells on it. Extra points attract a cell
# with a weight, such as a new flop's clock leaf.
proc estimate_positions {insts {extra {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set anchors [dict create]
  set members [dict create]
  set nets [dict create]
  foreach inst $insts {
    set name [$inst getName]
    dict set nets $name {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set key [$net getName]
      dict lappend nets $name $key
      if {[dict exists $anchors $key]} {
        continue
      }
      set points {}
      set driver {}
      set others {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {[dict exists $new [$owner getName]]} {
          lappend others [$owner getName]
          continue
        }
        lappend points [center $owner]
        if {[$other isOutputSignal]} {
          set driver [center $owner]
        }
      }
      if {[llength $points] > 30 && $driver ne ""} {
        set points [list $driver]
      }
      dict set anchors $key $points
      dict set members $key [lsort -unique $others]
    }
  }
  set position [dict create]
  foreach inst $insts {
    dict set position [$inst getName] $middle
  }
  for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach inst $insts {
      set name [$inst getName]
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      foreach key [dict get $nets $name] {
        set points [dict get $anchors $key]
        foreach other [dict get $members $key] {
          if {$other ne $name && ($round > 0 || [llength $points] == 0)} {
            lappend points [dict get $position $other]
          }
        }
        if {[llength $points] == 0} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        foreach point $points {
          set net_x [expr {$net_x + [lindex $point 0]}]
          set net_y [expr {$net_y + [lindex $point 1]}]
        }
        set sum_x [expr {$sum_x + $net_x / [llength $points]}]
        set sum_y [expr {$sum_y + $net_y / [llength $points]}]
        set weight [expr {$weight + 1.0}]
      }
      if {[dict exists $extra $name]} {
        lassign [dict get $extra $name] x y extra_weight
        set sum_x [expr {$sum_x + $extra_weight * $x}]
        set sum_y [expr {$sum_y + $extra_weight * $y}]
        set weight [expr {$weight + $extra_weight}]
      }
      if {$weight > 0} {
        dict set next $name [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
      } else {
        dict set next $name [dict get $position $name]
      }
    }
    set position $next
  }
  return $position
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Legal places for new cells that stand at their start positions: every
# existing cell locked, fillers out while the placer runs, and back where no
# new cell stands
proc legalise_new {added prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }

  # Existing cells and fillers as they stand
  set fillers {}
  set status [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new $name]} {
      continue
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fillers [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      continue
    }
    dict set status $name [$inst getPlacementStatus]
    dict set places $name [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers

  # New cells keep a site free on each side, since cells placed flush between
  # locked neighbours left M2 shorts that no reroute removed (release 1.0's ECO).
  foreach inst $added {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $added {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement

  # Nothing that existed may have moved
  set moved 0
  dict for {name location} $places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "eco: [$inst getName] moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus [dict get $status $name]
  }
  if {$moved > 0} {
    error "eco: $moved existing cells moved"
  }

  # Fillers back where no new cell stands, new ones in the gaps
  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set db [ord::get_db]
  set kept 0
  set dropped {}
  foreach filler $fillers {
    lassign $filler name master_name x y orient placement
    set master [$db findMaster $master_name]
    if {[overlaps $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}] $boxes]} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $placement
    incr kept
  }
  set dropped_sorted [lsort $dropped]
  # The parts of a taken-out filler that no new cell covers get fillers of
  # its flavour, the wide one first
  set filled 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient placement
    if {[lsearch -exact -sorted $dropped_sorted $name] < 0} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
    set end [expr {$x + [[$db findMaster $master_name] getWidth]}]
    set spans [list [list $x $end]]
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if {$b0 > $y || $b1 <= $y} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span s0 s1
        if {$a1 <= $s0 || $a0 >= $s1} {
          lappend cut $span
          continue
        }
        if {$a0 > $s0} {
          lappend cut [list $s0 $a0]
        }
        if {$a1 < $s1} {
          lappend cut [list $a1 $s1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span s0 s1
      while {$s0 < $s1} {
        set wide [$db findMaster FILLER_ASAP7_75t_$flavour]
        set narrow [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
        set master [expr {$s1 - $s0 >= [$wide getWidth] ? $wide : $narrow}]
        set inst [odb::dbInst_create $block $master ${prefix}$filled]
        $inst setOrient $orient
        $inst setLocation $s0 $y
        $inst setPlacementStatus $placement
        incr filled
        set s0 [expr {$s0 + [$master getWidth]}]
      }
    }
  }
  check_placement
  return [dict create kept $kept dropped $dropped filled $filled]
}

# Guides of the named nets that a detailed route cannot follow: a net of two
# or more pins without a guide, or a guide on M1 to M6 that covers at least
# 0.5 um by 0.5 um of a hardened block's obstruction (which starts 1.08 um
# inside the block's edge in its LEF; 1.1 um is taken). A routing cell is
# 0.57 um square, so a guide in a cell that the edge cuts is no fault. One
# line for each fault.
proc guide_faults {names} {
  set block [ord::get_db_block]
  set inset [expr {round(1.1 * [$block getDbUnitsPerMicron])}]
  set least [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$inst getName] [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  set faults {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "$name: no such net"
      continue
    }
    if {[$net isSpecial] || [$net getTermCount] < 2} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      lappend faults "$name: no guide"
    }
    foreach guide $guides {
      if {[[$guide getLayer] getRoutingLevel] > 6} {
        continue
      }
      set box [$guide getBox]
      foreach entry $blocks {
        lassign $entry owner x0 y0 x1 y1
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx >= $least && $dy >= $least} {
          lappend faults "$name: [[$guide getLayer] getName] guide inside $owner"
        }
      }
    }
  }
  return $faults
}
