# Layout ECO on spare cells: the patch's commands
#
# A patch (netlist_diff.py's, or one written for a level) adds gates, nets and connections and
# moves register or gate inputs. Sourced by a level's ECO stage after read_db, with db and
# block set.

set eco_gates {}
set eco_gate_pins {}
set eco_moved_pins {}
set eco_old_nets {}
set eco_touched_nets {}
set eco_spares {}

# Patch commands
# Names that came from escaped Verilog identifiers keep their brackets escaped in the
# database, so each lookup tries both spellings.
proc eco_find {kind name} {
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

proc eco_net {names} {
  foreach name $names {
    set net [eco_find Net $name]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO: none of the nets $names is in the database"
}

proc eco_pin_net {inst_name pin} {
  set inst [eco_find Inst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

# A new gate of the patch is only recorded here. It is mapped onto a spare cell once all of
# its connections are known.
proc eco_add_gate {name master_name} {
  if {[$::db findMaster $master_name] eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  lappend ::eco_gates [list $name $master_name]
}

proc eco_add_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net} {
  if {[lsearch -exact -index 0 $::eco_gates $inst_name] < 0} {
    error "ECO: $inst_name is not a gate of the patch"
  }
  dict lappend ::eco_gate_pins $inst_name [list $pin $net]
  lappend ::eco_touched_nets $net
}

proc eco_move_pin {inst_name pin net} {
  set iterm [[eco_find Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_moved_pins $iterm
  lappend ::eco_old_nets $old
  lappend ::eco_touched_nets $old $net
}

# Old-cone gates left without loads stay in place, as a metal-only change must keep every
# cell, and are listed.
proc eco_sweep {} {
  set unloaded 0
  foreach net [lsort -unique $::eco_old_nets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          puts "ECO: [[$iterm getInst] getName] now drives nothing and stays in place"
          incr unloaded
        }
      }
    }
  }
  puts "ECO: $unloaded gates of the old cones left without loads"
}

# Function of a cell: its name without drive strength and threshold voltage
proc eco_function {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}
