# Hold repair on the routed top
#
# The flow repairs hold after the tree and after global routing with HOLD_SLACK_MARGIN, yet
# registers behind the collector's and the status clock gates lose up to 21 ps between global
# and detailed routing, and the top read +3.5 ps at FF against the +10 ps that both levels keep
# (run grade-4). This stage repairs hold once more on the detailed routes' own parasitics,
# extracted for each corner as sign-off does, with HOLD_ECO_MARGIN ps of margin, and routes
# only the nets whose pins changed. Existing cells stay where they are, and the clock network's
# wires must come out as they went in.
#
# Reads 5_route.odb and the flow's constraints (TOP_SDC), writes 5_4_hold.odb and 5_4_hold.sdc (the
# flow's 5_route.sdc), which the register file's ECO stage (fix_eco.tcl) reads. Reports: 5_4_hold_*.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/common/wire_compare.tcl

set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set reports $::env(REPORTS_DIR)

# Parasitics of the detailed routes, read into each corner. The extraction runs in a session
# of its own (extract_spef.tcl), since OpenRCX rewrites the wires in memory and detailed
# routing then fails on them.
proc hold_eco_extract {db name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/common/extract_spef.tcl > $::env(LOG_DIR)/$name.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc hold_eco_report {title} {
  puts "hold_eco: $title"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::margin] {
    incr count
  }
  puts "hold_eco: $count endpoints under $::margin ps of hold slack"
  return $count
}

hold_eco_extract $::env(RESULTS_DIR)/5_route.odb 5_4_hold_before

# The constraints are read again on the routed parasitics, as sign-off reads them, so that the
# port budgets count from the routed registers' mean clock arrival. The flow's 5_route.sdc keeps
# the reference pin chosen after the tree: on it the stage read +15.2 ps of setup at SS where
# sign-off read -2.7 ps, from m_axis_tready to the output slice's clock gate, once a hold buffer
# had gone onto that input (run grade-5).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set under [hold_eco_report "routed, before the repair"]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/5_4_hold_before.rpt

# Clock wires and ruled nets, for the comparison after routing
set clock_nets [wire_clock_nets $block]
set clock_before [dict create]
foreach name $clock_nets {
  dict set clock_before $name [wire_shapes [$block findNet $name]]
}

# Repair, keeping 5 ps of setup, on inputs that arrive later than their budgets (hold_eco.sdc)
remove_fillers
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before_nets [$inst getName] $nets
}
set ::hold_eco_late 15
read_sdc $::env(HOLD_ECO_SDC)
global_route -start_incremental
# Setup first: on the constraints read again, the routed top (run grade-5) read -5.5 ps at SS on
# m_axis_tready into the output slice's clock gate, whose input carries five hold buffers from
# the flow's repair. Those buffers leave 106 ps of hold at FF there (run grade-5), so the
# repair may remove buffers; a removed buffer's nets are routed again below. A swapped pin or a
# clone would change nets whose cells this stage does not list for routing.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $margin -setup_margin 5 -max_buffer_percent 5 -verbose

set new_insts {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_insts $inst
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "hold_eco: [llength $new_insts] cells added, [llength $resized] resized"
# Only buffers may go, and only off the clock network.
set removed [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set removed_nets {}
foreach name $removed {
  set master [lindex [dict get $before $name] 1]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq "" || ![$cell is_buffer]} {
    error "hold_eco: repair removed $name, a $master, which is no buffer"
  }
  foreach net_name [dict get $before_nets $name] {
    if {$net_name in $clock_nets} {
      error "hold_eco: repair removed $name on clock net $net_name"
    }
    if {[$block findNet $net_name] ne "NULL"} {
      lappend removed_nets $net_name
    }
  }
}
puts "hold_eco: [llength $removed] buffers removed: $removed"

# Placement: only the new and resized cells move.
set free [concat $new_insts $resized]
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $free && [$inst getPlacementStatus] eq "PLACED"} {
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
  set name [$inst getName]
  if {$inst ni $resized && [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "hold_eco: legalisation moved [llength $moved] existing cells: [lrange $moved 0 9]"
}

# Routing of the nets whose pins changed
set touched [dict create]
foreach inst [concat $new_insts $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net_name $removed_nets {
  dict set touched $net_name [$block findNet $net_name]
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold_eco: [dict size $touched] nets to route"
global_route -end_incremental

# As in the partition's ECO stage: the trunk's non-default rule is taken off for the routing,
# since its base pin connections stand closer than the rule, and a second detailed_route would
# reroute the trunk to enforce it. Its base wires are written back after the routing.
proc hold_eco_geometry {net} {
  lsearch -all -inline -not -regexp [wire_shapes $net] {^(path|rule) }
}
set ruled_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_nets [list $net [$net getNonDefaultRule] [wire_record $net] [hold_eco_geometry $net]]
    $net setNonDefaultRule NULL
  }
}
puts "hold_eco: rule taken off [llength $ruled_nets] nets for the routing"

detailed_route -output_drc $reports/5_4_hold_drc.rpt -verbose 1

foreach entry $ruled_nets {
  lassign $entry net rule steps geometry
  $net setNonDefaultRule $rule
  if {[hold_eco_geometry $net] eq $geometry} {
    wire_replay $net $steps
  } else {
    puts "hold_eco: the router changed the wires of [$net getName]"
  }
}

# The clock network's wires must be as they were.
# The same comparison runs on its own, between 5_route.odb and 6_1_fill.odb, which the register
# file's ECO stage writes after this one, in clock_wire_check.tcl, with a bad input (make
# top-hold-wires-bad).
set clock_changed [wire_clock_changes $clock_before $block]
if {[llength $clock_changed] > 0} {
  error "hold_eco: the router changed [llength $clock_changed] clock nets: [lrange $clock_changed 0 9]"
}
# New wires beside a ruled clock net at the default spacing rather than the rule's double
# spacing. The rule is the tree's own, not the kit's: such wires are no DRC error, and their
# coupling is in the extracted parasitics. They are listed, and counted in the log.
set faults [wire_rule_clearance $block [dict keys $touched]]
set stream [open $reports/5_4_hold_clearance.rpt w]
foreach fault $faults {
  puts $stream $fault
}
close $stream
puts "hold_eco: [llength $faults] new wire shapes stand closer to a ruled clock net than its\
  spacing (5_4_hold_clearance.rpt)"

check_antennas -report_file $reports/5_4_hold_antennas.log

# The V1 keep-out of the detailed routing (drt_pre.tcl) has served both routings.
source $::env(FLOW_DIR)/fpt_top/v1_keepout.tcl
::v1_keepout_remove

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_4_hold.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_hold.sdc

# Timing on the new routes' parasitics and the flow's budgets
set ::hold_eco_late 0
read_sdc $::env(HOLD_ECO_SDC)
hold_eco_extract $::env(RESULTS_DIR)/5_4_hold.odb 5_4_hold_after
set under [hold_eco_report "after the repair"]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/5_4_hold_after.rpt
