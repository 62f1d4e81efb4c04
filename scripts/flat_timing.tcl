# Flat timing of pme_mesh with every grid_engine copy linked from its own netlist (run by scripts/flat_timing.sh)

source $::env(FLOW_DIR)/libs.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set tag "flat_${mode}_[string tolower $corner]"
set kit $::env(FLOW_HOME)/platforms/asap7
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
set failures {}

proc figure {name value {format %.1f}} {
  global tag
  puts "FIGURE ${tag}_$name [format $format $value]"
}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# Cell and macro views of one corner

# Liberty warnings that the flow also suppresses
suppress_msg 1212 1111 1140
foreach lib [cell_libs $corner {L R SL}] {
  read_liberty $lib
}
# The kit's SRAM and register file have only a typical view, derated below.
read_liberty $kit/lib/NLDM/fakeram7_256x256.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

# Netlists

read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pme_mesh

set engines [get_cells -filter "ref_name == grid_engine" *]
if {[llength $engines] == 0} {
  puts "ERROR: no grid_engine instance in the top netlist"
  exit 2
}
foreach engine $engines {
  set name [get_full_name $engine]
  set inside [llength [get_cells $name/*]]
  if {$inside == 0} {
    puts "ERROR: $name has no cells, so the partition netlist did not link into it"
    exit 2
  }
  puts "linked $name: $inside cells"
}

# Parasitics
#
# The SPEF goes in before and again after the SDC. The SDC's port budgets need
# the parasitics for the mean clock arrival, and a set_load that follows a
# read_spef is timed wrongly until the SPEF is read again.

proc read_parasitics {} {
  global engines
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_BLOCK_SPEF) ne ""} {
    foreach engine $engines {
      read_spef -path [get_full_name $engine] $::env(FLAT_BLOCK_SPEF)
    }
  }
}

if {$::env(FLAT_TOP_SPEF) eq "" && $::env(FLAT_BLOCK_SPEF) eq ""} {
  puts "NOTE: no parasitics read, wires have no delay"
} elseif {$::env(FLAT_TOP_SPEF) eq "" || $::env(FLAT_BLOCK_SPEF) eq ""} {
  puts "ERROR: parasitics for one level only"
  exit 2
}
read_parasitics

# Constraints
#
# The top's SDC is read flat. The at_mean_arrival helper gives reference pins
# only once clock_tree_built is set, so that is done for propagated clocks.
#
# The helper takes the mean clock arrival over every register that it sees. In
# the top's own run the engines are macros and their registers are not in that
# mean, so the clock is cut at each engine's clock input while the SDC is read.

set engine_clock_pins {}
foreach engine $engines {
  set name [get_full_name $engine]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    puts "ERROR: no cell inside $name takes its clk"
    exit 2
  }
  lappend engine_clock_pins {*}$loads
}

# In shift the SDC holds scan_en at 1, which closes the clock gates in
# OpenSTA (see Scan shift below) and would leave the helper only the ungated
# registers. Their SE pins are held at 0 until the SDC is read, as in func.
set gate_enables {}
if {$mode eq "shift"} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
}
if {[llength $gate_enables] > 0} {
  set_case_analysis 0 $gate_enables
}

if {$propagated} {
  set ::clock_tree_built 1
}
if {$::env(FLAT_INJECT) ne "reference"} {
  set_disable_timing $engine_clock_pins
}
read_sdc $::env(FLAT_SDC)
# A -path SPEF read again is added to every parasitic network that delay
# calculation has not yet reduced, which would double the engines' clock tree
# loads left uncalculated behind the cut. Delays are found before that read.
if {$::env(FLAT_INJECT) ne "reference"} {
  unset_disable_timing $engine_clock_pins
  sta::find_delays
}
if {[llength $gate_enables] > 0} {
  unset_case_analysis $gate_enables
}
write_sdc -no_timestamp $::env(FLAT_SDC_OUT)
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "NOTE: clocks propagated through the clock tree"
} else {
  puts "NOTE: ideal clocks, since the netlists have no clock tree; skew is not judged"
}
# The partition's SDC derates its register files, which the top's SDC does
# not name. A flat run would otherwise time them with no margin on their
# typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics
  report_parasitic_annotation
}

# Scan shift
#
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves nearly every register unclocked in shift. So the constant moves from
# the scan_en port to the SE pins of the scan flops, and the clock gates see a
# free enable, which in shift gives the same clock at their outputs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend scan_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
  }
  set_case_analysis 1 $scan_enables
  puts "NOTE: shift holds SE at 1 on [llength $scan_enables] scan flops instead of at the scan_en port"
}

set crossing_pins {}
foreach engine $engines {
  set crossing_pins [concat $crossing_pins [get_pins [get_full_name $engine]/*]]
}

# Injected fault
#
# With --inject crossing, one period of delay goes on the net into the endpoint
# of the worst setup path across the partition edge, so that the run must fail.
# With --inject reference, the engines' registers stay in the port budgets'
# mean, which the reference check below must catch.

if {$::env(FLAT_INJECT) eq "crossing"} {
  set worst [find_timing_paths -path_delay max -through $crossing_pins -group_path_count 1]
  # The path's pins run from the endpoint back to the startpoint.
  set pins [[[lindex $worst 0] path] pins]
  set arc {}
  foreach load [lrange $pins 0 end-1] driver [lrange $pins 1 end] {
    if {[get_property $driver direction] eq "output" && [get_property $load direction] eq "input"
        && ![get_property $driver is_hierarchical] && ![get_property $load is_hierarchical]} {
      set arc [list $driver $load]
      break
    }
  }
  if {$arc eq ""} {
    puts "ERROR: no net on the worst crossing path to inject into"
    exit 2
  }
  set period [get_property [get_clocks clk] period]
  set_assigned_delay -net -from [lindex $arc 0] -to [lindex $arc 1] $period
  puts "INJECT: $period ps on the net [get_full_name [lindex $arc 0]] -> [get_full_name [lindex $arc 1]]"
}

# Slack

foreach {side label} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  figure ${label}_wns_ps $wns
  figure ${label}_tns_ps $tns
  if {$wns < 0} {
    fail "$label slack [format %.1f $wns] ps"
  }
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -digits 1

# Paths across the partition edge

foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $crossing_pins -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $label path crosses the grid_engine edge"
    continue
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  figure crossing_${label}_wns_ps [sta::time_sta_ui [$worst slack]]
  puts "Worst $label paths across the grid_engine edge"
  report_checks -path_delay $side -through $crossing_pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
}

# Registers without a clock
#
# A clock gate whose enable is held at 1 can pass no edge in OpenSTA (scan
# shift holds SE high), so a clock pin also needs a rising arrival.

set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked 0
set core_pins {}
set clocked_pins {}
foreach pin $clock_pins {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  set vertex [lindex [$pin vertices] 0]
  if {$names eq "" || [sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"} {
    incr unclocked
    continue
  }
  if {"clk" in $names} {
    lappend core_pins $pin
  }
  foreach name $names {
    dict lappend clocked_pins $name $pin
  }
}
figure unclocked_registers $unclocked %d
if {$unclocked > 0} {
  fail "$unclocked register clock pins see no clock"
}
foreach cell [all_registers -edge_triggered -cells] {
  set ref [get_property $cell ref_name]
  if {[string match *DFFL* $ref] || [string match *SDFL* $ref]} {
    fail "[get_full_name $cell] ($ref) clocks on the falling edge, which the skew below does not handle"
  }
}
puts "registers on clk: [llength $core_pins] of [llength $clock_pins]"

# Port budget reference
#
# Each reference pin in the constraints as read must sit at the mean clock
# arrival over the top's own registers, as in the top's own run. The helper
# picks the register nearest that mean, midway between early and late.

proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
}

set engine_prefixes [lmap engine $engines {string cat [get_full_name $engine] /}]
proc in_engine {name} {
  global engine_prefixes
  foreach prefix $engine_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set references {}
set handle [open $::env(FLAT_SDC_OUT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $handle
if {$propagated && [dict size $references] == 0} {
  fail "no port delay has a reference pin"
}

set reference_limit $::env(FLAT_REFERENCE_LIMIT_PS)
dict for {clock pins} $references {
  set times {}
  if {[dict exists $clocked_pins $clock]} {
    foreach pin [dict get $clocked_pins $clock] {
      if {![in_engine [get_full_name $pin]]} {
        set time [mid_arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times] == 0} {
    fail "no top register on $clock, so its port reference can't be judged"
    continue
  }
  set edge [sta::time_sta_ui [[get_clocks $clock] time rise]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $edge}]
  figure ${clock}_top_mean_arrival_ps $mean
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    set time [expr {[llength $pin] == 1 ? [mid_arrival $pin] : ""}]
    if {$time eq ""} {
      fail "port reference $name of $clock has no clock arrival"
      continue
    }
    set time [expr {$time - $edge}]
    set offset [expr {$time - $mean}]
    figure ${clock}_reference_arrival_ps $time
    puts "port reference of $clock: $name at [format %.1f $time] ps, [format %+.1f $offset] ps from the mean over [llength $times] top registers"
    if {[in_engine $name]} {
      fail "port reference $name of $clock lies inside an engine"
    } elseif {abs($offset) > $reference_limit} {
      fail "port reference $name of $clock is [format %+.1f $offset] ps from the top's mean arrival, over $reference_limit ps"
    }
  }
}

# Core skew
#
# report_clock_skew pairs launch and capture registers that share a path, and
# adds uncertainty and CRPR. The spread of the rising clk edge over every
# register clock pin, top and partitions alike, is measured on its own.

# This OpenSTA stops on -clocks in both commands, so every clock is reported.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

if {$propagated} {
  set edge [sta::time_sta_ui [[get_clocks clk] time rise]]
  set late_max -1e30
  set late_min 1e30
  set early_min 1e30
  foreach pin $core_pins {
    set vertex [lindex [$pin vertices] 0]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late_path eq "NULL" || $early_path eq "NULL"} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    set late [sta::time_sta_ui [$late_path arrival]]
    set early [sta::time_sta_ui [$early_path arrival]]
    if {$late > $late_max} {
      set late_max $late
      set latest [get_full_name $pin]
    }
    if {$late < $late_min} {
      set late_min $late
      set earliest [get_full_name $pin]
    }
    set early_min [expr {min($early_min, $early)}]
  }
  set skew [expr {$late_max - $late_min}]
  figure clk_latency_max_ps [expr {$late_max - $edge}]
  figure clk_latency_min_ps [expr {$late_min - $edge}]
  figure skew_ps $skew
  figure skew_early_late_ps [expr {$late_max - $early_min}]
  puts "latest clk pin $latest, earliest $earliest"
  if {$skew > $skew_limit} {
    fail "core skew [format %.1f $skew] ps over [llength $core_pins] registers exceeds $skew_limit ps"
  }
} else {
  puts "NOT JUDGED: core skew, because the clocks are ideal"
}

# Verdict

if {[llength $failures] > 0} {
  puts "FLAT $mode $corner FAIL: [join $failures {; }]"
  exit 1
}
if {$propagated} {
  puts "FLAT $mode $corner PASS"
} else {
  puts "FLAT $mode $corner PASS (pre-route: slack only)"
}
exit 0
