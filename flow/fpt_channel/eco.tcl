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

# Wires of the base, for the comparison after routing
source $::env(FLOW_DIR)/common/wire_compare.tcl
set base_wires [wire_signatures $block]

set eco_new_insts {}
set eco_moved_pins {}
set eco_old_nets {}
set eco_touched_nets {}
set eco_swept_nets {}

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
    lappend ::eco_swept_nets [$net getName]
    set ::eco_touched_nets [lsearch -all -inline -not -exact $::eco_touched_nets $net]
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

# A moved cell would take its nets, the clock leaf among them, out of their wires.
if {[llength $moved] > 0} {
  error "ECO: legalisation moved [join [lmap inst $moved {$inst getName}] {, }]"
}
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

# The clock trunk's non-default rule is taken off for the routing and put back after it.
# The trunk's pin connections carry no rule in the base wires, and neighbours stand at the
# default spacing from them. A second detailed_route holds them to the rule all the same,
# finds 25 spacing violations against the rails and two neighbours, and reroutes the trunk
# and eight signal nets next to it, with no edit at all as well. The rule only doubles the
# spacing, so the trunk's shapes are the same without it, and the new wires are checked
# against it after the routing.
proc eco_geometry {net} {
  lsearch -all -inline -not -regexp [wire_shapes $net] {^(path|rule) }
}

set ruled_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_nets [list $net [$net getNonDefaultRule] [wire_record $net] [eco_geometry $net]]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: rule taken off [llength $ruled_nets] nets for the routing"

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

set eco_net_names [lsort -unique [concat [lmap net $eco_touched_nets {$net getName}] $eco_swept_nets]]

# The router writes the trunk's wires again without their rule. Where their shapes are
# unchanged, the base wires with their rule are written back, and any other change is left
# for the comparison below to report.
foreach entry $ruled_nets {
  lassign $entry net rule steps geometry
  $net setNonDefaultRule $rule
  if {[eco_geometry $net] eq $geometry} {
    wire_replay $net $steps
  } else {
    puts "ECO: the router changed the wires of [$net getName]"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Wires against the base
# Only the nets of the new gates and of the moved pins may have new wires. The list is kept
# for the standalone check (wire_check.tcl).
set stream [open $::env(REPORTS_DIR)/6_0_eco_nets.txt w]
puts $stream [join $eco_net_names \n]
close $stream
set forbidden [wire_compare $base_wires [wire_signatures $block] $eco_net_names [wire_clock_nets $block] \
  $::env(REPORTS_DIR)/6_0_eco_wires.rpt]
set stream [open $::env(REPORTS_DIR)/6_0_eco_wires.rpt]
puts -nonewline [read $stream]
close $stream
if {[llength $forbidden] > 0} {
  error "ECO: wires changed outside the ECO's nets or on the clock network: [join $forbidden {, }]"
}

set faults [wire_rule_clearance $block $eco_net_names]
foreach fault $faults {
  puts "ECO: closer than the rule allows: $fault"
}
if {[llength $faults] > 0} {
  error "ECO: [llength $faults] new wires stand closer to a ruled clock net than its spacing"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
