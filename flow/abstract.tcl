# Abstract and timing model of a hardened block, for one corner
source $::env(FLOW_DIR)/common.tcl

# The model is written without input drivers, because write_timing_model
# counts the clock port's driver into every arc.
set ::timing_model_view 1
set source $::env(ABSTRACT_FROM)

# The SDC's input delays are left out of this session. write_timing_model
# sets port delays aside in any case, and the figures below time the inputs
# from virtual clocks of their own (set further down), as it times them
# from an input delay with no clock. An exception from one of the SDC's
# clocks then leaves their paths alone, as it does in the model, and each
# clock's figures are those of the model's arcs to that clock. (OpenSTA
# can't unset an input delay that has a reference pin, and the SDC sets
# such delays.)
rename ::set_input_delay ::model_sdc_set_input_delay
proc ::set_input_delay {args} {}
load_stage $out/$source.odb [expr {$source ne "placed"}]
rename ::set_input_delay {}
rename ::model_sdc_set_input_delay ::set_input_delay

if {$source eq "placed"} {
  # Trial clock tree
  #
  # Before the block has its own tree, an unbuffered gated clock would put
  # about 8 ns of clock path into the model. A tree is built in this session
  # only, so that the model carries a latency of the right size.
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) 0] \
    -sink_clustering_enable
  set_propagated_clock [all_clocks]
}

# Clock ports switch with the transition that the level above must give them.
set corner $::env(CORNERS)
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set clock_ports [get_ports $clock_ports]
set_input_transition $::env(MODEL_CLOCK_SLEW) $clock_ports

set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

if {$source eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

# A second session (MODEL_REFINE, a file of input names) searches the
# inputs whose figures from the first disagree with its models, each on its
# own, and writes only their figures.
set refine {}
if {[info exists ::env(MODEL_REFINE)] && $::env(MODEL_REFINE) ne ""} {
  set handle [open $::env(MODEL_REFINE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "MODEL_REFINE names $name, which is no input"
    }
    lappend refine $port
  }
  close $handle
  if {$refine eq {}} {
    error "MODEL_REFINE $::env(MODEL_REFINE) names no input"
  }
}

# Models at nominal delay, one for each data transition
#
# write_timing_model sets the SDC's derates aside, so its arcs carry no OCV,
# and it gave clock-to-output arcs 16 ps too late at SS after any timing
# report in the same session. Nothing is timed before the last of them. One
# model after another matches a model written alone, byte for byte.
set slews $::env(MODEL_INPUT_SLEWS)
if {$refine eq {}} {
  foreach slew $slews {
    set_input_transition $slew $inputs
    write_timing_model -library_name ${level}_$corner $out/${level}_${corner}_nominal_$slew.lib
  }
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
}

# Late and early figures of every arc
#
# The same arcs are timed again with the SDC's derates and without them, and
# flow/model_sides.py moves each arc of the nominal models by the difference.
# As in write_timing_model, a setup margin is the delay from the input less
# the clock latency plus the check, and a hold margin the reverse. The delay
# counts from the input pin, because the SDC's input delays can't be removed
# here. Outputs keep the SDC's load.

set many 1000000

# A figure belongs to an input and the clock port of its check, as the
# model's arcs do.
proc add_margins {margins_name side path_ends} {
  upvar $margins_name margins
  foreach path_end $path_ends {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set start [[$path_end path] start_path]
    set input "[get_full_name [$start pin]] [get_full_name [lindex [get_property $clock sources] 0]]"
    set data [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$start arrival]}]]
    set clock [sta::time_sta_ui [$path_end target_clk_delay]]
    set check [sta::time_sta_ui [$path_end margin]]
    set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
    if {![dict exists $margins $input] || $margin > [dict get $margins $input]} {
      dict set margins $input $margin
    }
  }
}

# An input whose paths all meet endpoints that other inputs' worse paths
# fill is searched again on its own.
proc check_figures {handle analysis slew} {
  global inputs many
  foreach {side label} {max setup min hold} {
    foreach rf {rise fall} {
      set margins {}
      add_margins margins $side [find_timing_paths -path_delay $side -${rf}_from $inputs \
                                   -group_path_count $many -endpoint_path_count 4]
      set found {}
      foreach key [dict keys $margins] {
        dict set found [lindex [split $key " "] 0] 1
      }
      foreach port $inputs {
        set input [get_full_name $port]
        if {![dict exists $found $input]} {
          add_margins margins $side [find_timing_paths -path_delay $side -${rf}_from $port \
                                       -group_path_count 64 -endpoint_path_count 1]
        }
      }
      dict for {input margin} $margins {
        puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.4f" $analysis $slew $label $input $rf $margin]
      }
    }
  }
}

# The clock side does not depend on the data transition, so its figures are
# taken once.
proc clock_figures {handle analysis} {
  global outputs many
  foreach side {max min} {
    foreach rf {rise fall} {
      set arrivals {}
      foreach path_end [find_timing_paths -path_delay $side -${rf}_to $outputs \
                          -group_path_count $many -endpoint_path_count 1] {
        set output [get_full_name [$path_end pin]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        if {![dict exists $arrivals $output]
            || ($side eq "max" ? $arrival > [dict get $arrivals $output] : $arrival < [dict get $arrivals $output])} {
          dict set arrivals $output $arrival
        }
      }
      dict for {output arrival} $arrivals {
        puts $handle [format "%s\t-\toutput_%s\t%s\t%s\t%.4f" $analysis $side $output $rf $arrival]
      }
    }
  }

  # Clock tree of each clock port, as its earliest and latest register
  # clock pin
  #
  # A hardened block's clock pin is written on its own, since its registers
  # lie a whole tree further on: flow/model_sides.py adds the block's own
  # clock-tree arcs to it. The falling edge's time is written with them,
  # because a falling arrival counts from it.
  global hard_blocks
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set pins {}
    set block_pins {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {[lsearch -exact $hard_blocks $master] >= 0} {
        lappend block_pins [list $pin $master]
      } else {
        lappend pins $pin
      }
    }
    foreach item $block_pins {
      lassign $item pin master
      foreach side {max min} {
        foreach rf {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
          if {$path eq "NULL"} {
            error "no $side $rf clock arrival at [get_full_name $pin]"
          }
          puts $handle [format "%s\t-\tblock_%s\t%s %s %s\t%s\t%.4f" $analysis $side $port \
                          [get_full_name $pin] $master $rf [sta::time_sta_ui [$path arrival]]]
        }
      }
    }
    if {$block_pins ne {}} {
      puts $handle [format "%s\t-\tfall_edge\t%s\tfall\t%.4f" $analysis $port \
                      [sta::time_sta_ui [lindex [$clock waveform] 1]]]
    }
    foreach side {max min} {
      foreach rf {rise fall} {
        set first {}
        set last {}
        foreach pin $pins {
          set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
          if {$path eq "NULL"} {
            continue
          }
          set arrival [sta::time_sta_ui [$path arrival]]
          if {$first eq "" || $arrival < $first} {
            set first $arrival
          }
          if {$last eq "" || $arrival > $last} {
            set last $arrival
          }
        }
        foreach {kind value} [list tree_first $first tree_last $last] {
          puts $handle [format "%s\t-\t%s_%s\t%s\t%s\t%.4f" $analysis $kind $side $port $rf $value]
        }
      }
    }
  }
}

# The inputs switch at time zero of virtual clocks of their own, one for
# each clock with its waveform, so that no exception from the SDC's clocks
# meets their paths, as none meets them in write_timing_model, which times
# them from an input delay with no clock. (A search does not report paths
# from an input delay with no clock.) Each clock's registers are reached
# from its own virtual clock only: between periods with no common multiple
# in reach, OpenSTA pairs edges that move the figures by up to a period
# (943 and 10,000 ps gave setup figures near 910,000 ps into apb_clk). With
# one delay a clock on every input, a search orders an endpoint's paths by
# their margins.
set real_clocks [all_clocks]
set add {}
foreach clock $real_clocks {
  set name model_[get_name $clock]
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  create_clock -name $name -period [sta::time_sta_ui [$clock period]] -waveform $waveform
  set_input_delay 0 -clock $name {*}$add $inputs
  set add -add_delay
  foreach other $real_clocks {
    if {$other ne $clock} {
      set_false_path -from [get_clocks $name] -to $other
    }
  }
}

# At an endpoint that other inputs' worse paths fill, an input's worst path
# can rank below the four that the search over all inputs keeps there.
# Searched on its own, its worst path at each endpoint is the one with the
# least slack.
proc refined_figures {handle analysis slew} {
  global refine
  foreach {side label} {max setup min hold} {
    foreach rf {rise fall} {
      foreach port $refine {
        set margins {}
        add_margins margins $side [find_timing_paths -path_delay $side -${rf}_from $port \
                                     -group_path_count 64 -endpoint_path_count 1]
        dict for {input margin} $margins {
          puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.4f" $analysis $slew $label $input $rf $margin]
        }
      }
    }
  }
}

if {$refine eq {}} {
  set hard_blocks $::env(HARD_BLOCKS)
set handle [open $out/${level}_${corner}_arcs.tsv w]
} else {
  set handle [open $out/${level}_${corner}_arcs_refined.tsv w]
}
foreach analysis {derated nominal} {
  if {$analysis eq "nominal"} {
    unset_timing_derate
  }
  foreach slew $slews {
    set_input_transition $slew $inputs
    if {$refine eq {}} {
      check_figures $handle $analysis $slew
    } else {
      refined_figures $handle $analysis $slew
    }
  }
  if {$refine eq {}} {
    clock_figures $handle $analysis
  }
}
close $handle
