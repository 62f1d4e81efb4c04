# Vt-swap ECO on the routed database, against its extracted parasitics
#
# The kit's three flavours of a cell share one layout apart from the implant,
# so a cell swapped to SLVT keeps its place, pins and wires and the routed
# database needs no new route. Cells on failing setup paths and the drivers of
# pins over the slew limit are swapped, and a swap that breaks hold is undone.
source $::env(FLOW_DIR)/common.tcl
load_stage $out/routed.odb 1
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $out/routed.spef
}

# The port budgets follow the mean clock arrival when the SDC is read, so it is
# read again over the extracted parasitics, as signoff reads it.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set barred [concat [read_list $::env(CELL_LISTS)/dont_use_cells.txt] $::env(FLOW_DONT_USE)]

# The SLVT twin of a standard cell, or "" where there is none to take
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

# Clock-tree cells keep their flavour, since the tree was balanced with them.
# A timing path's pins run back through its launch clock's tree, so the
# tree's cells are met here. Every clock cell of the flow has a name that
# starts with clk: the builder's clkbuf and clkload, and the top's own
# clktrunk, clkbranch, clkspine, clktap, clkroot, clkport and clkpad
# (flow/pme_mesh/clock_trunk.tcl, clock_pad.tcl). Clock gates and their
# clones keep u_icg in their names.
proc swappable {inst} {
  set name [$inst getName]
  if {[regexp {^(clk|delaybuf|cts)} $name] || [string match *u_icg* $name]} {
    return 0
  }
  return [expr {[faster_master [[$inst getMaster] getName]] ne ""}]
}

set block [ord::get_db_block]
set swapped [dict create]
proc swap {inst} {
  global swapped
  set master [[$inst getMaster] getName]
  set faster [faster_master $master]
  dict set swapped [$inst getName] $master
  replace_cell [$inst getName] $faster
}

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc path_insts {end} {
  set insts {}
  foreach pin [[$end path] pins] {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
      continue
    }
    lappend insts $inst
  }
  return $insts
}
puts [format "vt_swap: before, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# Setup: every swappable cell on the failing paths, a round at a time
for {set round 1} {$round <= 6 && [worst max] < 0} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    foreach inst [path_insts $end] {
      if {[dict exists $swapped [$inst getName]] || ![swappable $inst]} {
        continue
      }
      swap $inst
      incr count
    }
  }
  puts [format "vt_swap: setup round %d, %d cells, setup %.1f ps, hold %.1f ps" $round $count [worst max] [worst min]]
  if {$count == 0} {
    break
  }
}

# Crossings: the top times its hardened blocks through their timing models,
# which are written with an ideal transition at the block's clock pin. Where
# the top's tree reaches that pin with a slow edge, the block's own tree is
# slower than its model says, and a path out of the block starts later than
# the top sees it. Paths out of the blocks are swapped until they keep
# VT_SWAP_CROSSING_MARGIN_PS in the top's timing (unset: none). Paths into a
# block gain from the same late edge, so they get no margin here.
set margin 0
if {[info exists ::env(VT_SWAP_CROSSING_MARGIN_PS)] && $::env(VT_SWAP_CROSSING_MARGIN_PS) ne ""} {
  set margin $::env(VT_SWAP_CROSSING_MARGIN_PS)
}
set block_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(HARD_BLOCKS) [[$inst getMaster] getName]] >= 0} {
    lappend block_cells [$inst getName]
  }
}
# A search frees the paths of the one before, so their cells and slacks are
# taken out at once
proc crossing_search {slack_max count} {
  global block_cells
  set cells [get_cells $block_cells]
  set insts {}
  set worst 1e9
  set pins [get_pins -of_objects $cells -filter "direction == output"]
  foreach end [find_timing_paths -path_delay max -through $pins \
                 -slack_max $slack_max -group_path_count $count -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    lappend insts {*}[path_insts $end]
  }
  return [list $worst $insts]
}
proc crossing_worst {} {
  return [lindex [crossing_search 1e9 1] 0]
}
if {$margin > 0 && [llength $block_cells] > 0} {
  puts [format "vt_swap: crossings of %d blocks, worst setup %.1f ps, margin %s ps" \
    [llength $block_cells] [crossing_worst] $margin]
  for {set round 1} {$round <= 4 && [crossing_worst] < $margin} {incr round} {
    set count 0
    foreach inst [lindex [crossing_search $margin 200] 1] {
      if {[dict exists $swapped [$inst getName]] || ![swappable $inst]} {
        continue
      }
      swap $inst
      incr count
    }
    puts [format "vt_swap: crossing round %d, %d cells, crossing setup %.1f ps, setup %.1f ps, hold %.1f ps" \
      $round $count [crossing_worst] [worst max] [worst min]]
    if {$count == 0} {
      break
    }
  }
}

# Slew: the driver of each pin over its limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set count 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![dict exists $swapped [$driver_inst getName]] && [swappable $driver_inst]} {
    swap $driver_inst
    incr count
  }
}
puts "vt_swap: $count slew drivers swapped"

# Hold: a swapped cell on a path that now misses goes back
set undone 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
  foreach inst [path_insts $end] {
    if {[dict exists $swapped [$inst getName]]} {
      replace_cell [$inst getName] [dict get $swapped [$inst getName]]
      dict unset swapped [$inst getName]
      incr undone
    }
  }
}
puts [format "vt_swap: %d cells swapped, %d undone for hold, setup %.1f ps, hold %.1f ps" \
  [dict size $swapped] $undone [worst max] [worst min]]
if {$margin > 0 && [llength $block_cells] > 0} {
  puts [format "vt_swap: crossing setup %.1f ps" [crossing_worst]]
}
report_check_types -max_slew -violators
foreach {name master} $swapped {
  puts "vt_swap: $name $master"
}
write_db $out/vt_swap.odb
