# Power of pme_mesh and of each level in the workload's full-load and idle windows (run by scripts/power_windows.sh)

source $::env(FLOW_DIR)/libs.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_OUT)

# Typical corner, as signoff's power check

set corner TT
puts "NOTE: corner $corner"
suppress_msg 1212 1111 1140
foreach lib [cell_libs $corner {L R SL}] {
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeram7_256x256.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(POWER_BLOCK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pme_mesh
set engines [get_cells -filter "ref_name == grid_engine" *]
if {[llength $engines] == 0} {
  puts "ERROR: no grid_engine instance in the top netlist"
  exit 2
}

read_sdc constraints/pme_mesh.sdc
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(POWER_BLOCK_SPEF)
  }
  report_parasitic_annotation
} else {
  puts "NOTE: no parasitics read, so wire capacitance is left out"
}

# Activity table of the RTL run

set handle [open $::env(POWER_ACTIVITY)]
gets $handle header
lassign [lrange $header 2 5] load_start load_end idle_start idle_end
if {[lindex $header 1] ne "windows_ns" || ![string is double -strict $idle_end]
    || $load_end <= $load_start || $idle_end <= $idle_start} {
  puts "ERROR: the activity table has no valid windows line: $header"
  exit 2
}
set activity [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    puts "ERROR: unparsed activity line: $line"
    exit 2
  }
  dict set activity [lindex $fields 0] [lrange $fields 1 4]
}
close $handle
puts "NOTE: activity of [dict size $activity] RTL bits, load $load_start-$load_end ns, idle $idle_start-$idle_end ns"

# Netlist pins with an RTL twin
#
# Synthesis names a register after its RTL bit with a $_ suffix, and the
# hierarchy below a hardened block joined by dots. QN carries the inverse.

proc plain {name} {
  return [string map {\\ ""} $name]
}

set sources {}
set registers 0
set matched 0
foreach cell [all_registers -cells] {
  incr registers
  set key [regsub {\$_.*$} [plain [get_full_name $cell]] ""]
  if {![dict exists $activity $key]} {
    continue
  }
  incr matched
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend sources [list $pin $key [expr {[get_name $pin] eq "QN"}]]
  }
}

# Clock gates and macros by their output pins, as the behavioural models name them
set others 0
set others_matched 0
foreach cell [concat [get_cells -hierarchical -filter "ref_name =~ ICG*" *] [get_cells -hierarchical -filter "ref_name =~ fake*" *]] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    incr others
    set key "[plain [get_full_name $cell]].[plain [get_name $pin]]"
    if {[dict exists $activity $key]} {
      incr others_matched
      lappend sources [list $pin $key 0]
    }
  }
}

set ports 0
set ports_matched {}
foreach port [all_inputs -no_clocks] {
  incr ports
  set key [plain [get_full_name $port]]
  if {[dict exists $activity $key]} {
    lappend ports_matched [list $port $key]
  }
}

set share [expr {100.0 * $matched / max($registers, 1)}]
puts "annotated registers $matched of $registers ([format %.1f $share]%), clock gate and macro outputs\
  $others_matched of $others, input ports [llength $ports_matched] of $ports"
puts "FIGURE power_registers_matched_pct [format %.1f $share]"
if {$share < $::env(POWER_MIN_MATCH_PCT)} {
  puts "ERROR: only [format %.1f $share]% of the registers have an RTL twin"
  exit 1
}

# Power of each level and of each macro
#
# A hardened instance's power is that of every cell below it, wire switching
# included, so the top's own cells are what the design has left over.

proc level_power {path} {
  global engines
  set scene [sta::cmd_scene]
  set handle [open $path w]
  set design [lrange [sta::design_power $scene] 0 3]
  puts $handle [join [list design all {*}$design] "\t"]
  set own $design
  foreach engine $engines {
    set power [sta::instance_power $engine $scene]
    puts $handle [join [list [get_full_name $engine] all {*}$power] "\t"]
    set own [lmap left $own right $power {expr {$left - $right}}]
  }
  puts $handle [join [list top all {*}$own] "\t"]

  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    set name [get_full_name $macro]
    set level top
    foreach engine $engines {
      if {[string match "[get_full_name $engine]/*" $name]} {
        set level [get_full_name $engine]
      }
    }
    puts $handle [join [list $level [get_property $macro ref_name] {*}[sta::instance_power $macro $scene]] "\t"]
  }
  close $handle
}

# Power in each window
#
# Activities are densities in transitions per ps. The combinational nets get
# theirs from OpenSTA's propagation from the annotated pins.

proc annotate {window start end} {
  global sources ports_matched activity
  set length [expr {$end - $start}]
  set column [expr {$window eq "load" ? 0 : 2}]
  foreach source $sources {
    lassign $source pin key invert
    lassign [lrange [dict get $activity $key] $column [expr {$column + 1}]] toggles high
    set duty [expr {min(1.0, $high / $length)}]
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density [expr {$toggles / ($length * 1000.0)}] -duty $duty
  }
  foreach source $ports_matched {
    lassign $source port key
    lassign [lrange [dict get $activity $key] $column [expr {$column + 1}]] toggles high
    set_power_activity -input_ports $port -density [expr {$toggles / ($length * 1000.0)}] \
      -duty [expr {min(1.0, $high / $length)}]
  }
}

foreach window {load idle} {
  set start [set ${window}_start]
  set end [set ${window}_end]
  if {$::env(POWER_INJECT) && $window eq "idle"} {
    # A deliberate fault: the idle window is given the full load's activity.
    puts "INJECT: idle window annotated with the full-load activity"
    annotate load $load_start $load_end
  } else {
    annotate $window $start $end
  }
  puts "Window $window, $start to $end ns"
  report_power -digits 4
  report_power -format json -digits 6 > $out/power_$window.json
  level_power $out/power_levels_$window.tsv
}
report_activity_annotation
exit 0
