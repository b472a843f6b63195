# Cells of a revised database against its base, outside the flow: a metal-only change keeps
# every cell, an ECO that adds cells every other one (cell_compare.tcl).

source [file join [file dirname [info script]] cell_compare.tcl]

foreach variable {CELLS_BASE CELLS_REVISED} {
  if {![info exists ::env($variable)]} {
    error "cell_check: $variable is not set"
  }
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(CELLS_BASE)
set before [cell_records [[$base_db getChip] getBlock]]
if {[dict size $before] == 0} {
  error "cell_check: no cell in $::env(CELLS_BASE)"
}
puts "cell_check: [dict size $before] cells in $::env(CELLS_BASE)"

# CELLS_ALLOWED, if set, names a file with the cells that the ECO adds or removes, one a line
set allowed {}
if {[info exists ::env(CELLS_ALLOWED)]} {
  set stream [open $::env(CELLS_ALLOWED)]
  set allowed [split [string trim [read $stream]] \n]
  close $stream
  if {[llength $allowed] == 0} {
    error "cell_check: $::env(CELLS_ALLOWED) names no cell"
  }
}

set revised_db [odb::dbDatabase_create]
odb::read_db $revised_db $::env(CELLS_REVISED)
set changes [cell_changes $before [[$revised_db getChip] getBlock] $allowed]
if {[llength $changes] > 0} {
  puts "FAIL cell_check: cells changed outside the ECO: [join $changes {, }]"
  exit 1
}
puts "PASS cell_check: every cell as in the base but [llength $allowed] that the ECO adds or removes"
