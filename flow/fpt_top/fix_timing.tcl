# Timing through the register file ECO's new cells on the final top (fix_eco.tcl)
#
# Reads 6_final.odb, its SPEF and the flow's constraints (TOP_SDC) for one corner (CORNERS), the
# spares that the ECO took (5_5_fix_spares.txt) and the cells that it added (5_5_fix_cells.txt).
# With both corners in one session, OpenROAD crashed (signal 11) after read_sdc, at the first
# timing query, while a session with one corner ran the same queries (run fix-1), so the make
# target runs one session a corner. Writes
# 5_5_fix_timing_CORNER.rpt: the paths through each spare's output and from the new flop's
# output, and the flop's recovery and removal checks from hresetn. Stops if one misses.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[llength $::env(CORNERS)] != 1} {
  error "fix_timing: one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc fix_lines {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}
set spares [fix_lines $::env(REPORTS_DIR)/5_5_fix_spares.txt]
if {[llength $spares] == 0} {
  error "fix_timing: no spare listed"
}
set flops {}
foreach name [fix_lines $::env(REPORTS_DIR)/5_5_fix_cells.txt] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend flops $name
  }
}
if {[llength $flops] == 0} {
  error "fix_timing: no new flop listed"
}

set file $::env(REPORTS_DIR)/5_5_fix_timing_$corner.rpt
close [open $file w]
set worst_setup 1e9
set worst_hold 1e9
# hresetn has no hold check (ports.sdc), so its path to SETN has a recovery check alone.
proc fix_report {title hold args} {
  set setup [find_timing_paths {*}$args -path_delay max]
  if {$setup eq ""} {
    error "fix_timing: no timed path for $title"
  }
  set ::worst_setup [expr {min($::worst_setup, [get_property $setup slack])}]
  if {$hold} {
    set min_path [find_timing_paths {*}$args -path_delay min]
    if {$min_path eq ""} {
      error "fix_timing: no timed hold path for $title"
    }
    set ::worst_hold [expr {min($::worst_hold, [get_property $min_path slack])}]
  }
  set stream [open $::file a]
  puts $stream "== $title"
  close $stream
  sta::redirect_file_append_begin $::file
  report_checks {*}$args -path_delay max -digits 1
  if {$hold} {
    report_checks {*}$args -path_delay min -digits 1
  }
  sta::redirect_file_end
}
# A cell by its database name, whose hierarchy divider the timing graph may take literally
proc fix_cell {name} {
  foreach spelling [list $name [string map {/ \\/} $name]] {
    set cell [get_cells -quiet $spelling]
    if {[llength $cell] == 1} {
      return $cell
    }
  }
  error "fix_timing: no cell $name in the timing graph"
}
foreach spare $spares {
  fix_report "$spare/Y" 1 -through [get_pins -of_objects [fix_cell $spare] -filter "direction == output"]
}
foreach name $flops {
  set cell [fix_cell $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set setn [get_pins -of_objects $cell -filter "lib_pin_name == SETN"]
  if {[llength $output] != 1 || [llength $setn] != 1} {
    error "fix_timing: no pins QN and SETN of $name in the timing graph"
  }
  fix_report "$name/QN" 1 -through $output
  fix_report "$name/SETN from hresetn" 0 -from [get_ports hresetn] -to $setn
}
puts [format "fix_timing: %s: worst setup slack of the ECO's paths %.1f ps, worst hold slack %.1f ps" \
  $corner $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  error "fix_timing: a path of the ECO misses timing"
}
