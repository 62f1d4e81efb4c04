# Full scan by odb: flop swap after floorplan, stitching after global placement
#
# OpenROAD's own DFT flow adds no lockup latches and can take an inverted-clock
# flop for a rising one, so the swap and the chains are made here instead.

# Swap flops for scan flops

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped for SDFH"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Stitch chains by location
#
# chains: {clock {port_index ...} ...}. Each clock's scan flops are cut into
# vertical stripes of equal count, one chain a stripe, and each stripe is walked
# in rows of about 5 um, alternating direction. A chain crosses no clock, so it
# needs no lockup latch. avoid_last: flops that must not end a chain.

proc scan_stitch {chains avoid_last} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      error "scan: [llength [dict get $domains $clock]] scan flops on '$clock', which has no chain"
    }
  }

  set report {}
  dict for {clock indices} $chains {
    set flops {}
    foreach inst [dict get $domains $clock] {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set stripes [llength $indices]

    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * $count / $stripes}]
      set last [expr {($stripe + 1) * $count / $stripes - 1}]
      set ordered {}
      set row_height 5000
      set rows {}
      foreach flop [lrange $flops $first $last] {
        dict lappend rows [expr {[lindex $flop 1] / $row_height}] $flop
      }
      set flip 0
      foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -integer -index 0 [dict get $rows $row]]
        if {$flip} {
          set members [lreverse $members]
        }
        set flip [expr {!$flip}]
        foreach flop $members {
          lappend ordered [lindex $flop 2]
        }
      }

      # A chain must not end on the first stage of a synchroniser.
      set tail [llength $ordered]
      while {$tail > 1} {
        set end [lindex $ordered [expr {$tail - 1}]]
        set avoided 0
        foreach pattern $avoid_last {
          if {[string match $pattern [$end getName]]} {
            set avoided 1
          }
        }
        if {!$avoided} {
          break
        }
        incr tail -1
      }
      if {$tail < [llength $ordered]} {
        set end [lindex $ordered [expr {$tail - 1}]]
        set ordered [lreplace $ordered [expr {$tail - 1}] [expr {$tail - 1}]]
        lappend ordered $end
      }

      set index [lindex $indices $stripe]
      scan_connect $ordered scan_in\[$index\] scan_out\[$index\]
      lappend report "chain $index on $clock: [llength $ordered] flops"
    }
  }
  foreach line $report {
    puts "scan: $line"
  }
}

# Wire one ordered chain between its ports

proc scan_connect {flops input output} {
  set block [ord::get_db_block]

  set in_term [$block findBTerm $input]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $in_term connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties each scan output low; the tie cell goes once it drives nothing.
  set out_term [$block findBTerm $output]
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net ne "NULL"} {
    scan_drop_tie $tie_net
  }
  $out_term connect $net
}

proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
