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

source $::env(FLOW_DIR)/common/wire_compare.tcl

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

# Edits
global_route -start_incremental
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_gates] new gates, [llength $eco_moved_pins] register inputs moved"

# Spare cells
# Each new gate takes the nearest free spare of its cell, or of its function at another
# drive. The patch lists cones from the leaves, so in reverse every load of a gate is
# placed before the gate itself.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lappend spares $inst
  }
}
puts "ECO: [llength $spares] spare cells in the base"

foreach gate [lreverse $eco_gates] {
  lassign $gate name master_name
  set sum_x 0
  set sum_y 0
  set count 0
  foreach entry [dict get $eco_gate_pins $name] {
    lassign $entry pin net
    if {[$::db findMaster $master_name] ne "NULL" &&
        [[[$::db findMaster $master_name] findMTerm $pin] getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set box [$load getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "ECO: $name drives no placed cell"
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]

  set best ""
  set best_rank ""
  foreach spare $spares {
    set spare_master [[$spare getMaster] getName]
    if {$spare_master eq $master_name} {
      set kind 0
    } elseif {[eco_function $spare_master] eq [eco_function $master_name]} {
      set kind 1
    } else {
      continue
    }
    set box [$spare getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    set rank [list $kind $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $spare
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare cell for $name ($master_name)"
  }
  set spares [lsearch -all -inline -not -exact $spares $best]

  # The spare's inputs leave its tie net, which keeps its tie cell and its other loads. Spares
  # and their tie nets are dont_touch, which is lifted for the edit and set again.
  set pins [dict get $eco_gate_pins $name]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      lappend eco_touched_nets $net
    }
  }
  foreach entry $pins {
    lassign $entry pin net
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: spare [$best getName] has no pin $pin"
    }
    $iterm connect $net
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: input [$iterm getName] of spare [$best getName] is left open"
    }
  }
  $best setDoNotTouch 1
  lappend eco_spares [list $name [$best getName]]
  set box [$best getBBox]
  puts [format "ECO: %s (%s) on spare %s (%s) at (%.3f, %.3f), %.1f um from its loads" $name $master_name \
    [$best getName] [[$best getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[lindex $best_rank 1] / 1000.0}]]
}

set stream [open $::env(REPORTS_DIR)/6_0_eco_spares.txt w]
puts $stream [join [lmap entry $eco_spares {lindex $entry 1}] \n]
close $stream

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

source $::env(FLOW_DIR)/fpt_channel/eco_route.tcl
set ruled_nets [eco_ruled_nets $block]

eco_detailed_route $ruled_nets $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set eco_net_names [lsort -unique [lmap net $eco_touched_nets {$net getName}]]

# Clearance from the trunk
# A new wire that the router put closer to a ruled clock net than its rule is routed once
# more, in the next session (eco_check.tcl), since a second detailed_route in this one keeps
# the design that the first read. Shapes of a temporary supply net then fill the band
# between the default spacing and the rule's spacing beside the clock wire, next to the
# fault, so that the router keeps the wire at the rule's spacing there. The clock's
# neighbours in the base stand outside that band.
set faults [wire_rule_clearance $block $eco_net_names]
foreach fault $faults {
  puts "ECO: closer than the rule allows: $fault"
}
if {[llength $faults] > 0} {
  set reach 500
  set keepout [odb::dbNet_create $block eco_keepout]
  $keepout setSpecial
  $keepout setSigType GROUND
  set keepout_wire [odb::dbSWire_create $keepout ROUTED]
  set crowded {}
  foreach fault $faults {
    if {![regexp {^(\S+) \S+ (\S+) \((-?\d+) (-?\d+) (-?\d+) (-?\d+)\) \((-?\d+) (-?\d+) (-?\d+) (-?\d+)\) spacing (\d+)$} \
          $fault -> name layer_name ax1 ay1 ax2 ay2 bx1 by1 bx2 by2 spacing]} {
      error "ECO: unread clearance fault: $fault"
    }
    lappend crowded $name
    set layer [[$db getTech] findLayer $layer_name]
    set gap [$layer getSpacing]
    set bands [list \
      [list [expr {$bx1 - $spacing}] [expr {$by2 + $gap}] [expr {$bx2 + $spacing}] [expr {$by2 + $spacing}]] \
      [list [expr {$bx1 - $spacing}] [expr {$by1 - $spacing}] [expr {$bx2 + $spacing}] [expr {$by1 - $gap}]] \
      [list [expr {$bx1 - $spacing}] [expr {$by1 - $spacing}] [expr {$bx1 - $gap}] [expr {$by2 + $spacing}]] \
      [list [expr {$bx2 + $gap}] [expr {$by1 - $spacing}] [expr {$bx2 + $spacing}] [expr {$by2 + $spacing}]]]
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      set x1 [expr {max($x1, $ax1 - $reach)}]
      set y1 [expr {max($y1, $ay1 - $reach)}]
      set x2 [expr {min($x2, $ax2 + $reach)}]
      set y2 [expr {min($y2, $ay2 + $reach)}]
      if {$x1 < $x2 && $y1 < $y2 && $x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
        odb::dbSBox_create $keepout_wire $layer $x1 $y1 $x2 $y2 STRIPE
        puts "ECO: keep-out shape on $layer_name ($x1 $y1 $x2 $y2)"
      }
    }
  }
  foreach name [lsort -unique $crowded] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    puts "ECO: $name left for routing again"
  }
}

set stream [open $::env(REPORTS_DIR)/6_0_eco_nets.txt w]
puts $stream [join $eco_net_names \n]
close $stream
write_db $::env(RESULTS_DIR)/6_0_eco.odb
