# Layout ECO, second session: nets next to the trunk routed again, then the result against the base

# ECO_ROUTED, ECO_OUT and ECO_CHECK_REPORTS redirect the input, the output and the reports, so
# that a damaged copy can be checked beside the real results.
proc eco_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set routed [eco_setting ECO_ROUTED $::env(RESULTS_DIR)/6_0_eco.odb]
set output [eco_setting ECO_OUT $::env(RESULTS_DIR)/6_1_fill.odb]
set reports [eco_setting ECO_CHECK_REPORTS $::env(REPORTS_DIR)]

source $::env(SCRIPTS_DIR)/load.tcl
read_db $routed
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/common/wire_compare.tcl
source $::env(FLOW_DIR)/fpt_channel/eco_route.tcl

set block [ord::get_db_block]

set stream [open $::env(REPORTS_DIR)/6_0_eco_nets.txt]
set eco_net_names [split [string trim [read $stream]] \n]
close $stream

# Second routing
# The first session left the nets that ran too close to the trunk without wires, beside the
# keep-out shapes of net eco_keepout.
set keepout [$block findNet eco_keepout]
if {$keepout ne "NULL"} {
  set ruled_nets [eco_ruled_nets $block]
  global_route
  eco_detailed_route $ruled_nets $reports/6_0_eco_drc_2.rpt
  odb::dbNet_destroy $keepout
}

set faults [wire_rule_clearance $block $eco_net_names]
foreach fault $faults {
  puts "ECO: closer than the rule allows: $fault"
}

check_antennas -report_file $reports/6_0_eco_antennas.log

# Wires against the base
# Only the nets of the new gates and of the moved pins may have new wires.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)/6_final.odb
set base_block [[$base_db getChip] getBlock]

set forbidden [wire_compare [wire_signatures $base_block] [wire_signatures $block] $eco_net_names \
  [wire_clock_nets $block] $reports/6_0_eco_wires.rpt]
set stream [open $reports/6_0_eco_wires.rpt]
puts -nonewline [read $stream]
close $stream
if {[llength $forbidden] > 0} {
  error "ECO: wires changed outside the ECO's nets or on the clock network: [join $forbidden {, }]"
}
if {[llength $faults] > 0} {
  error "ECO: [llength $faults] new wires stand closer to a ruled clock net than its spacing"
}

# Cells against the base
# A metal-only change keeps every cell, fill included, with its cell, place and orientation.
proc eco_cell_record {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set base_cells [dict create]
foreach inst [$base_block getInsts] {
  dict set base_cells [$inst getName] [eco_cell_record $inst]
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed_cells "$name added"
  } elseif {[dict get $base_cells $name] ne [eco_cell_record $inst]} {
    lappend changed_cells "$name changed"
  }
  dict unset base_cells $name
}
foreach name [dict keys $base_cells] {
  lappend changed_cells "$name removed"
}
puts "ECO: [llength $changed_cells] cells added, removed, moved or resized"
if {[llength $changed_cells] > 0} {
  error "ECO: not a metal-only change: [join [lrange $changed_cells 0 19] {, }]"
}

write_db $output
file copy -force $::env(ECO_BASE)/6_1_fill.sdc [file rootname $output].sdc
