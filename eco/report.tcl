# Clock figures of the ECO at one corner: the touched leaves' arrival at
# their existing flops, and each new flop's leaf, wire and arrival. It runs
# on release 1.1's top and on the ECO's, each with its own parasitics.
source $::env(ECO_DIR)/common.tcl

load_stage $::env(REPORT_DB) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set leaves {}
set flops [dict create]
# Words split on blanks, since a Tcl list reading would drop the
# backslashes of the names' escaped brackets
foreach line [read_lines $::env(ECO_OUT)/reports/eco_clock.txt] {
  set words [regexp -all -inline {\S+} $line]
  dict set flops [lindex $words 0] 1
  lappend leaves [lindex $words 2]
}

# The property is given in the user's time unit (ps) already
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set lines {}
foreach leaf [lsort -unique $leaves] {
  set net [$block findNet $leaf]
  set driver [driver_of $net]
  set values {}
  set reach 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $flops [$inst getName]]} {
      continue
    }
    lappend values [arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set reach [expr {max($reach, [distance [center $driver] [center $inst]])}]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  lappend lines [format "leaf %s sinks %d mean %.1f min %.1f max %.1f reach_um %.1f" $leaf [llength $values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {double($reach) / $dbu}]]
}
# Release 1.1's top has none of the new flops, the ECO's top all of them
set found 0
foreach name [dict keys $flops] {
  if {[$block findInst $name] ne "NULL"} {
    incr found
  }
}
if {$found != 0 && $found != [dict size $flops]} {
  error "eco: $found of [dict size $flops] new flops are in the database"
}
foreach name [dict keys $flops] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set wire [distance [center [driver_of $leaf]] [center $inst]]
  lappend lines [format "flop %s leaf %s arrival %.1f wire_um %.1f" [string map {\\ {}} $name] [$leaf getName] \
    [arrival [get_pins "$name/CLK"]] [expr {double($wire) / $dbu}]]
}
write_lines $::env(REPORT_OUT) $lines
