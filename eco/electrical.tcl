# ECO electrical repair: nets over the slew or capacitance limit get new
# buffers (repair_design). Every cell that stands in the database is held,
# so no existing or earlier ECO cell changes; the buffers go to free sites.
#
# It runs twice. On the placed ECO (ECO_ELECTRICAL_SPEF empty) the ECO's
# nets, those on its cells or with pins that it changed, are estimated from
# placement and repaired to the target, so that the route joins the buffers
# with everything else; other nets keep their routes and are not judged
# there. On the routed ECO and its own extraction, every net over a limit is
# repaired to the target, and the final route joins the buffers. (pme_mesh_progress-3 left 51 pins over the slew limit at SS:
# new scan flops on a far scan enable leaf and a far chain neighbour, and
# new flops' outputs on long wires. The timing repair of the placed ECO
# cannot see them, since it reads the release's parasitics for every
# existing net. In pme_mesh_progress-4 the routed repair alone mended them,
# at the cost of a second detailed route of the whole top.)
source $::env(ECO_DIR)/common.tcl

set from $::env(ECO_ELECTRICAL_FROM)
set to $::env(ECO_ELECTRICAL_TO)
load_stage $::env(ECO_OUT)/$from.odb 1
set block [ord::get_db_block]

set routed [expr {$::env(ECO_ELECTRICAL_SPEF) ne ""}]
proc read_parasitics {} {
  estimate_parasitics -placement
  if {$::routed} {
    foreach corner [string tolower $::env(CORNERS)] {
      read_spef -corner $corner $::env(ECO_ELECTRICAL_SPEF)
    }
  }
}
read_parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
# Pins over a limit, from report_check_types: counts for slew and for
# capacitance, the pins, and the report. A line that does not parse stops
# the stage.
proc over {label} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 2
  }
  set slew 0
  set cap 0
  set pins {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance} $line]} {
      set section cap
    } elseif {[regexp {\(VIOLATED\)} $line]} {
      if {$section eq "" || ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        error "eco: violation line not read: $line"
      }
      incr $section
      lappend pins $pin
    }
  }
  puts [format "eco electrical: %s, %d pins over on slew, %d on capacitance;\
    setup %.1f ps, hold %.1f ps" $label $slew $cap [worst max] [worst min]]
  return [list $slew $cap [lsort -unique $pins] $text]
}
# The nets to repair: those over a limit, and on the placed ECO the ECO's nets (on its cells,
# or with pins that it changed) over the repair's slew target. The target
# (ECO_SLEW_TARGET, in the libraries' time unit) lies under the limit, since
# the buffers' nets are routed and extracted after the repair.
lassign [over "before, at the limits"] slew_before cap_before pins_over text_before
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
lassign [over "before, at the target"] slew_target cap_target pins_target text_target

set eco_nets [dict create]
foreach inst [eco_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name [read_lines $::env(ECO_TOUCHED)] {
  dict set eco_nets $name 1
}
proc net_of {pin} {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
}
set nets [dict create]
foreach pin $pins_over {
  set net [net_of $pin]
  if {$routed || [dict exists $eco_nets [$net getName]]} {
    dict set nets [$net getName] 1
  }
}
# The ECO's nets over the target are taken on placement estimates only: on
# the routed ECO a net that no buffer joins is not routed again, so its
# extracted slew is final, and the target serves only the nets repaired
# (in pme_mesh_progress-5 the placed repair left no pin over a limit, and
# taking the routed nets over 270 ps would have cost a second route for 8
# buffers).
if {!$routed} {
  foreach pin $pins_target {
    set net [net_of $pin]
    if {[dict exists $eco_nets [$net getName]]} {
      dict set nets [$net getName] 1
    }
  }
}

# Every cell and every other net is held (the resizer inserts no buffer ahead
# of a held load). Cells on the nets to repair are free; any that the
# resizer resizes are put back to their masters after it, and the repair is
# judged after that.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
dict for {name value} $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}
puts "eco electrical: [dict size $nets] nets to repair"
if {[dict size $nets] > 0} {
  repair_design -max_utilization $::env(MAX_UTILIZATION)
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setDoNotTouch 0
  if {[dict exists $before $name] && [[$inst getMaster] getName] ne [dict get $before $name]} {
    replace_cell $name [dict get $before $name]
    incr restored
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco electrical: $restored resized cells put back"

set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend fresh $inst
  } elseif {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
    error "eco: [$inst getName] is not back on its master"
  }
}
foreach inst $fresh {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "eco: buffer [$inst getName] has no place"
  }
}
if {[llength $fresh]} {
  legalise_new $fresh PROGRESS_ECO_FILL_[string map {eco_ {}} $to]_
}
# The resizer estimates the nets that it changed from placement, and the
# legaliser's moves reach it; the extraction would give the split nets their
# whole old wire, so it is not read again.
# (A design limit far above the libraries' brings back their own limits,
# since the tighter one counts.)
set_max_transition 1e6 [current_design]
lassign [over "after, at the limits"] slew_left cap_left pins_left text_left
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
lassign [over "after, at the target"] slew_after cap_after pins_after text_after
set eco_left 0
foreach pin $pins_after {
  if {[dict exists $eco_nets [[net_of $pin] getName]] || [dict exists $nets [[net_of $pin] getName]]} {
    incr eco_left
  }
}
puts [format "eco electrical: %d buffers added; %d pins of the ECO's nets over the target" [llength $fresh] $eco_left]

write_lines $::env(ECO_OUT)/reports/${to}_added.txt \
  [concat [read_lines $::env(ECO_ADDED)] [lmap inst $fresh {$inst getName}]]
set report $::env(ECO_OUT)/reports/${to}.txt
set source [expr {$routed ? "its extraction" : "placement estimates"}]
write_lines $report [list "Before ($from, $source), at the limits:" $text_before "" \
  "Before, at the target of $::env(ECO_SLEW_TARGET):" $text_target "" "Nets repaired:" {*}[dict keys $nets] "" \
  "After, [llength $fresh] buffers (their nets estimated from placement), at the limits:" $text_left "" \
  "After, at the target ($eco_left pins of the ECO's nets):" $text_after]
# Pins still over a limit after the repair stop the stage: any such pin on
# the routed ECO, a pin of the ECO's nets on the placed one
set left 0
foreach pin $pins_left {
  if {$routed || [dict exists $eco_nets [[net_of $pin] getName]] || [dict exists $nets [[net_of $pin] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "eco: $left pins still over a limit after the repair (${to}.txt)"
}
write_db $::env(ECO_OUT)/$to.odb
