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
source $::env(FLOW_DIR)/common/eco_patch.tcl

# Edits
global_route -start_incremental
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_gates] new gates, [llength $eco_moved_pins] register inputs moved"

set eco_spares_report $::env(REPORTS_DIR)/6_0_eco_spares.txt
source $::env(FLOW_DIR)/common/eco_spares.tcl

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
