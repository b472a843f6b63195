# Functional ECO on the routed top: the register file's response and writes enabled by first_n
#
# The top is laid out from the RTL before this change (top_layout.patch). This stage puts the
# change (FIX_PATCH, fix_patch.tcl) on the hold stage's database, its gates on spare cells and
# its flop with a tie cell in place of two fill cells, and routes only the nets whose pins
# changed. Every other cell, fill included, keeps its cell, place and orientation; the fill of
# the freed span is placed again. The clock network's wires must come out as they went in, but
# for the leaf net that the new flop joins.
#
# Reads 5_4_hold.odb and 5_4_hold.sdc, writes 6_1_fill.odb and 6_1_fill.sdc. Reports: 5_5_fix_*,
# among them the cells that may differ (5_5_fix_cells.txt) and the clock nets that may change
# (5_5_fix_clock_nets.txt), which the stage's own checks read (make top-fix-checks).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/common/wire_compare.tcl
source $::env(FLOW_DIR)/common/eco_patch.tcl
source $::env(FLOW_DIR)/common/cell_compare.tcl
source $::env(FLOW_DIR)/fpt_channel/eco_route.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Cells, clock wires and ruled nets before the edit
set cells_before [cell_records $block]
set clock_nets [wire_clock_nets $block]
set clock_before [dict create]
foreach name $clock_nets {
  dict set clock_before $name [wire_shapes [$block findNet $name]]
}
set wires_before [wire_signatures $block]

# Edits
global_route -start_incremental
source $::env(FIX_PATCH)
puts "ECO: [llength $eco_gates] new gates, [llength $eco_moved_pins] gate inputs moved,\
  new cells [join $fix_new_cells {, }] in place of fill cells [join $fix_removed_fill {, }]"
set eco_spares_report $reports/5_5_fix_spares.txt
source $::env(FLOW_DIR)/common/eco_spares.tcl

# Fill in the rest of the freed span; every other gap was filled by the hold stage
filler_placement $::env(FILL_CELLS)
check_placement
set fix_allowed_cells [concat $fix_new_cells $fix_removed_fill]
lassign $fix_span span_x0 span_x1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] && $name ni $fix_new_cells} {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      error "ECO: new cell $name is neither the patch's nor fill"
    }
    set box [$inst getBBox]
    if {[$box yMin] != $fix_row_y || [$box xMin] < $span_x0 || [$box xMax] > $span_x1} {
      error "ECO: new fill cell $name outside the freed span at ([$box xMin], [$box yMin])"
    }
    lappend fix_allowed_cells $name
  }
}
set stream [open $reports/5_5_fix_cells.txt w]
puts $stream [join $fix_allowed_cells \n]
close $stream

# The leaf clock net that the new flop joins is routed again with it
set fix_clock_nets {}
foreach name $fix_new_cells {
  foreach iterm [[eco_find Inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend fix_clock_nets [$net getName]
    }
  }
}
set stream [open $reports/5_5_fix_clock_nets.txt w]
puts $stream [join $fix_clock_nets \n]
close $stream
puts "ECO: clock nets routed again: $fix_clock_nets"

# The timing through the new gates is reported from the final database, in a session of its own
# (fix_timing.tcl): in this one, timing queries through a new gate crashed OpenROAD twice.

# Routing of the changed nets, with the clock gates' V1 keep-out of the flow's routing
set touched [lsort -unique $eco_touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_names [lmap net $touched {$net getName}]
puts "ECO: [llength $touched] nets to route: $touched_names"
global_route -end_incremental

source $::env(FLOW_DIR)/fpt_top/v1_keepout.tcl
::v1_keepout $::env(V1_KEEPOUT_MASTERS) 0.030
set ruled_nets [eco_ruled_nets $block]
eco_detailed_route $ruled_nets $reports/5_5_fix_drc.rpt
::v1_keepout_remove

# The clock network's wires must be as they were but for the new flop's leaf net, and no net
# outside the ECO's may change.
foreach name $fix_clock_nets {
  dict unset clock_before $name
}
set clock_changed [wire_clock_changes $clock_before $block]
if {[llength $clock_changed] > 0} {
  error "ECO: the router changed [llength $clock_changed] clock nets: [lrange $clock_changed 0 9]"
}
set other_clock_nets [lmap name $clock_nets {expr {$name in $fix_clock_nets ? [continue] : $name}}]
set forbidden [wire_compare $wires_before [wire_signatures $block] $touched_names $other_clock_nets \
  $reports/5_5_fix_wires.rpt]
if {[llength $forbidden] > 0} {
  error "ECO: wires changed outside the ECO's nets or on the clock network: [join $forbidden {, }]"
}

# Every other cell as it was. The same comparison runs on its own, with a bad input
# (make top-fix-checks).
set changed_cells [cell_changes $cells_before $block $fix_allowed_cells]
if {[llength $changed_cells] > 0} {
  error "ECO: cells changed outside the ECO: [join [lrange $changed_cells 0 19] {, }]"
}

# New wires beside a ruled clock net at the default spacing, listed as in the hold stage
set faults [wire_rule_clearance $block $touched_names]
set stream [open $reports/5_5_fix_clearance.rpt w]
foreach fault $faults {
  puts $stream $fault
}
close $stream
puts "ECO: [llength $faults] new wire shapes stand closer to a ruled clock net than its spacing\
  (5_5_fix_clearance.rpt)"

check_antennas -report_file $reports/5_5_fix_antennas.log
global_connect

set stream [open $reports/5_5_fix_nets.txt w]
puts $stream [join $touched_names \n]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_hold.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

