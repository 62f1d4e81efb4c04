# ECO repair: setup at SS and hold at FF. A cell may only change its
# threshold flavour, which keeps its footprint and pins; any other repair
# uses new cells in free sites.
source $::env(ECO_DIR)/common.tcl

set from $::env(ECO_REPAIR_FROM)
load_stage $::env(ECO_OUT)/$from.odb 1
set block [ord::get_db_block]

# New nets get estimates from placement, and every net that the SPEF holds
# gets its extracted parasitics over them: the release's for a placed ECO,
# the ECO's own once it is routed.
estimate_parasitics -placement
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(ECO_REPAIR_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
puts [format "eco repair: before, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

set new [dict create]
foreach inst [eco_insts] {
  dict set new [$inst getName] 1
}
# Existing cells, and existing nets until the hold repair, are left to the
# resizer as they are
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $new [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match progress_eco_* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Setup: cells on failing paths take their SLVT twin, which keeps footprint,
# pins and wires
set barred [concat [read_list $::env(CELL_LISTS)/dont_use_cells.txt] $::env(FLOW_DONT_USE)]
proc faster_master {master} {
  global barred
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  set name ${stem}SL
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  foreach pattern $barred {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return $name
}

set swaps 0
set margin $::env(ECO_SETUP_MARGIN)
for {set round 1} {$round <= 4 && [worst max] < $margin} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[regexp {^(clk|delaybuf|cts)} $name] || [string match *u_icg* $name]} {
        continue
      }
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq ""} {
        continue
      }
      $inst setDoNotTouch 0
      replace_cell $name $faster
      if {![dict exists $new $name]} {
        $inst setDoNotTouch 1
      }
      incr count
    }
  }
  incr swaps $count
  puts [format "eco repair: setup round %d, %d swaps, setup %.1f ps, hold %.1f ps" $round $count [worst max] [worst min]]
  if {$count == 0} {
    break
  }
}

foreach net $held_nets {
  $net setDoNotTouch 0
}

# Hold: the ECO's endpoints get delay buffers at the pin up to the margin
# (the resizer's own hold repair would also take every existing endpoint
# under the margin), then any endpoint under zero is repaired
set endpoints {}
foreach inst [eco_insts] {
  if {[is_register $inst]} {
    lappend endpoints "[$inst getName]/D" "[$inst getName]/SI"
  }
}
foreach list {eco_changed.txt eco_scan_successors.txt} {
  foreach name [read_lines $::env(ECO_OUT)/reports/$list] {
    lappend endpoints "$name/D" "$name/SI"
  }
}
set dbu [$block getDbUnitsPerMicron]
set hold_buffers 0
proc hold_rounds {endpoints} {
  global block dbu hold_buffers
  for {set round 1} {$round <= 8} {incr round} {
    set count 0
    foreach name [lsort -unique $endpoints] {
      set pin [get_pins $name]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $::env(ECO_HOLD_MARGIN)} {
        continue
      }
      lassign [split $name /] inst_name pin_name
      set load [$block findInst $inst_name]
      lassign [center $load] x y
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name progress_eco_hold$hold_buffers -net_name progress_eco_hold_n$hold_buffers
      $load setDoNotTouch $held
      incr hold_buffers
      incr count
    }
    puts [format "eco repair: hold round %d, %d buffers, setup %.1f ps, hold %.1f ps" $round $count [worst max] [worst min]]
    if {$count == 0} {
      break
    }
  }
}
hold_rounds $endpoints

# The resizer's hold repair inserts buffers only. It runs with the existing
# cells free, since it stops at a net with a held load, and any cell that it
# changed would show in the list of changed cells below.
if {[worst min] < 0} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -max_utilization $::env(MAX_UTILIZATION)
}

# New cells to legal places, and hold again on the placed buffers, each
# round legalising what the one before added
set added {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set fresh {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set before $name [[$inst getMaster] getName]
      if {![string match FILLER* [[$inst getMaster] getName]]} {
        lappend fresh $inst
      }
    }
  }
  if {[llength $fresh] == 0} {
    break
  }
  foreach inst $fresh {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "eco: repair cell [$inst getName] has no place"
    }
    $inst setDoNotTouch 1
  }
  set placed [legalise_new $fresh PROGRESS_ECO_FILL_[string map {eco_ {}} $::env(ECO_REPAIR_TO)]_${pass}_]
  lappend added {*}$fresh
  estimate_parasitics -placement
  foreach corner [string tolower $::env(CORNERS)] {
    read_spef -corner $corner $::env(ECO_REPAIR_SPEF)
  }
  puts [format "eco repair: pass %d placed %d cells, setup %.1f ps, hold %.1f ps" $pass [llength $fresh] \
    [worst max] [worst min]]
  hold_rounds $endpoints
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    error "eco: hold buffers still added after the last legalisation pass"
  }
}
puts [format "eco repair: after, setup %.1f ps, hold %.1f ps; %d Vt swaps, %d new cells" \
  [worst max] [worst min] $swaps [llength $added]]

write_lines $::env(ECO_OUT)/reports/$::env(ECO_REPAIR_TO)_added.txt \
  [concat [read_lines $::env(ECO_ADDED)] [lmap inst $added {$inst getName}]]
set lines {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    lappend lines "$name $master [[$inst getMaster] getName]"
  }
}
write_lines $::env(ECO_OUT)/reports/$::env(ECO_REPAIR_TO)_changed.txt $lines
set paths $::env(ECO_OUT)/reports/$::env(ECO_REPAIR_TO)_paths.txt
tee -file $paths -quiet {report_checks -path_delay max -group_path_count 5 -digits 1 -format end}
tee -file $paths -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1 -format end}
tee -file $paths -append -quiet {report_checks -path_delay max -digits 1 -fields {slew capacitance fanout}}
tee -file $paths -append -quiet {report_checks -path_delay min -digits 1 -fields {slew capacitance fanout}}
write_db $::env(ECO_OUT)/$::env(ECO_REPAIR_TO).odb
