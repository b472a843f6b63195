# Wires of a revised database against its base, outside the flow
# WIRES_ALLOWED names a file with the nets that may change, one a line.

source [file join [file dirname [info script]] wire_compare.tcl]

foreach variable {WIRES_BASE WIRES_REVISED WIRES_ALLOWED WIRES_REPORT} {
  if {![info exists ::env($variable)]} {
    error "wire_check: $variable is not set"
  }
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(WIRES_BASE)
set base [wire_signatures [[$base_db getChip] getBlock]]
puts "wire_check: [dict size $base] nets in $::env(WIRES_BASE)"

set revised_db [odb::dbDatabase_create]
odb::read_db $revised_db $::env(WIRES_REVISED)
set revised_block [[$revised_db getChip] getBlock]
set revised [wire_signatures $revised_block]
puts "wire_check: [dict size $revised] nets in $::env(WIRES_REVISED)"

set stream [open $::env(WIRES_ALLOWED)]
set allowed [split [string trim [read $stream]] \n]
close $stream
if {[llength $allowed] == 0} {
  error "wire_check: $::env(WIRES_ALLOWED) names no net"
}

set forbidden [wire_compare $base $revised $allowed [wire_clock_nets $revised_block] $::env(WIRES_REPORT)]
set stream [open $::env(WIRES_REPORT)]
puts [read $stream]
close $stream
if {[llength $forbidden] > 0} {
  puts "FAIL wire_check: wires changed outside the ECO: [join $forbidden {, }]"
  exit 1
}
puts "PASS wire_check: only the ECO's own nets changed"
