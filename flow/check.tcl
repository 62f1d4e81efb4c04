# Checks of a placed database: constraints, macros and supplies
source $::env(FLOW_DIR)/common.tcl

set odb $::env(CHECK_DB)
set stage [file rootname [file tail $odb]]
read_db $odb
read_timing
set failures {}

# Every SDC command matches something

tee -variable sdc_log {read_constraints}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    lappend failures "sdc: $line"
  }
}

# No unconstrained endpoint, unclocked register or loop

estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Macros: placed, fixed, inside the core, upright or mirrored, on the grid, apart

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name: orientation [$inst getOrient] turns the bit cells"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}
if {$stage eq "placed"} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# Supplies: every supply pin connected, every supply net whole

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "supply: $open_pins supply pins on no net"
}
# Cells are not on their rows until detailed placement, so before it only the
# grid itself and the fixed instances are traced.
set grid_scope [expr {$stage eq "placed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    lappend failures "supply: $net $message"
  }
}

write_def $out/$stage.def

foreach failure $failures {
  puts "FAIL $failure"
}
puts "check $stage: [llength $macros] macros, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
