# Layout ECO on the routed base partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set eco_new_insts {}
set eco_moved_pins {}
set eco_old_nets {}
set eco_touched_nets {}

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

proc eco_add_gate {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  lappend ::eco_new_insts [odb::dbInst_create $::block $master $name]
}

proc eco_add_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net} {
  set inst [eco_find Inst $inst_name]
  [$inst findITerm $pin] connect $net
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

# Old-cone gates left without loads are removed, back to the registers and ports
proc eco_sweep {} {
  set queue $::eco_old_nets
  set swept 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    puts "ECO: removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
  }
  puts "ECO: $swept gates of the old cones removed"
}

# Edits
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_new_insts] new cells, [llength $eco_moved_pins] register inputs moved"

# Placement of the new cells
# Each new cell starts at the mean of its loads. Cones are listed from the leaves, so in
# reverse every load is placed before its driver.
foreach inst [lreverse $eco_new_insts] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getPlacementStatus] ne "NONE"} {
        set box [$load getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] drives no placed cell"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set locked {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {$inst ni $eco_new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_insts && [dict get $before [$inst getName]] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
puts "ECO: [llength $moved] existing cells moved by legalisation"
foreach inst $eco_new_insts {
  set box [$inst getBBox]
  puts [format "ECO: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Timing of the new paths
# The new nets have no parasitics yet, which is the pessimistic case for hold.
set endpoints {}
foreach iterm $eco_moved_pins {
  lappend endpoints [get_pins [$iterm getName]]
}
set worst_setup 1e9
set worst_hold 1e9
foreach endpoint $endpoints {
  report_checks -to $endpoint -path_delay max -scenes WC -format full_clock_expanded -digits 1
  report_checks -to $endpoint -path_delay min -scenes BC -format full_clock_expanded -digits 1
  set worst_setup [expr {min($worst_setup, [get_property [find_timing_paths -to $endpoint -path_delay max -scenes WC] slack])}]
  set worst_hold [expr {min($worst_hold, [get_property [find_timing_paths -to $endpoint -path_delay min -scenes BC] slack])}]
}
puts "ECO: worst setup slack of the new paths at WC $worst_setup, worst hold slack at BC $worst_hold"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The new paths have hundreds of picoseconds of setup and positive hold, so nothing is
# repaired here. Should that change, the stage stops rather than repair the whole block.
if {$worst_setup < 0 || $worst_hold < 0} {
  error "ECO: the new paths need timing repair"
}

# Routing of the changed nets
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend eco_touched_nets [$iterm getNet]
    }
  }
}
set rerouted 0
foreach net [lsort -unique $eco_touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets destroyed, [llength [lsort -unique $eco_touched_nets]] nets to route"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]

# The router can stop on a pin without access point (DRT-1231) on nets that the ECO did not
# touch. Their wires are then destroyed as well and the routing runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  puts "ECO: $message"
  foreach word [regexp -all -inline {[^\s()]+} $message] {
    set word [string trimright $word .,:]
    set net [eco_find Net $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set inst [eco_find Inst [file dirname $word]]
      if {$inst ne "NULL" && [$inst findITerm [file tail $word]] ne "NULL"} {
        set net [[$inst findITerm [file tail $word]] getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "ECO: destroying the wires of [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
