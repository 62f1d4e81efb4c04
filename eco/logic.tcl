# ECO logic: new registers and gates from the patch, changed D cones
# reconnected, gates left without load removed
source $::env(ECO_DIR)/common.tcl

set patch [read_json $::env(ECO_PATCH)]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Net behind a reference of the patch
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc reference_net {ref} {
  global block new_nets new_register_nets
  set kind [lindex $ref 0]
  switch $kind {
    new {
      return [dict get $new_nets [lindex $ref 1]]
    }
    newreg {
      return [dict get $new_register_nets [db_name [lindex $ref 1]]]
    }
    reg {
      set inst [$block findInst [db_name [lindex $ref 1]]]
      if {$inst eq "NULL"} {
        error "eco: register [lindex $ref 1] is not in the database"
      }
      return [output_net $inst [lindex $ref 2]]
    }
    macro {
      set inst [$block findInst [db_name [lindex $ref 1]]]
      if {$inst eq "NULL"} {
        error "eco: macro [lindex $ref 1] is not in the database"
      }
      return [output_net $inst [lindex $ref 2]]
    }
    port {
      # An input port drives its input buffer alone: new loads go behind it.
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} {
        error "eco: port [lindex $ref 1] is not in the database"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [output_net $buffer Y]
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

proc new_inst {master_name name} {
  global block db
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name is already in the database"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

# New gates and registers, outputs first
set new_nets [dict create]
set new_register_nets [dict create]
set added {}
foreach gate [dict get $patch gates] {
  set inst [new_inst [dict get $gate master] [dict get $gate name]]
  set net [odb::dbNet_create $block progress_eco_n[dict get $gate net]]
  [$inst findITerm [dict get $gate output]] connect $net
  dict set new_nets [dict get $gate net] $net
  lappend added $inst
}
set registers {}
foreach register [dict get $patch new_registers] {
  set name [db_name [dict get $register name]]
  set inst [new_inst [dict get $register master] $name]
  set net [odb::dbNet_create $block progress_eco_r[llength $registers]]
  [$inst findITerm QN] connect $net
  dict set new_register_nets $name $net
  lappend registers $inst
  lappend added $inst
}

# Gate inputs and new registers' D
foreach gate [dict get $patch gates] {
  set inst [$block findInst [dict get $gate name]]
  dict for {pin ref} [dict get $gate pins] {
    [$inst findITerm $pin] connect [reference_net $ref]
  }
}
foreach register [dict get $patch new_registers] {
  set inst [$block findInst [db_name [dict get $register name]]]
  [$inst findITerm D] connect [reference_net [dict get $register d]]
}

# Changed registers keep their instance, place and clock, and get a new D
set old_nets {}
set changed {}
foreach register [dict get $patch changed] {
  set inst [$block findInst [db_name [dict get $register name]]]
  if {$inst eq "NULL"} {
    error "eco: changed register [dict get $register name] is not in the database"
  }
  lappend changed [$inst getName]
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  $d connect [reference_net [dict get $register d]]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# Gates left without load, back from the old D nets
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]}]
}

set removed {}
set pending [lmap net $old_nets {$net getName}]
set touched $pending
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {![removable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      lappend pending [$input getName]
      lappend touched [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# Nets that lost a pin and are still there: their wires are rerouted too
set kept {}
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend kept $name
  }
}
write_lines $::env(ECO_OUT)/reports/eco_touched_nets.txt $kept
write_lines $::env(ECO_OUT)/reports/eco_removed.txt $removed
write_lines $::env(ECO_OUT)/reports/eco_changed.txt $changed
write_lines $::env(ECO_OUT)/reports/eco_registers.txt [lmap inst $registers {$inst getName}]
write_lines $::env(ECO_OUT)/reports/eco_logic_added.txt [lmap inst $added {$inst getName}]
puts "eco: [llength [dict get $patch gates]] gates and [llength $registers] registers added,\
  [llength [dict get $patch changed]] registers reconnected, [llength $removed] gates removed"
write_db $::env(ECO_OUT)/eco_logic.odb
