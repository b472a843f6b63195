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

# WIRES_CLOCK_ALLOWED, if set, names a file with the clock nets that the ECO routes again, one a
# line; they are then taken as the ECO's own nets.
set clock_nets [wire_clock_nets $revised_block]
if {[info exists ::env(WIRES_CLOCK_ALLOWED)]} {
  set stream [open $::env(WIRES_CLOCK_ALLOWED)]
  set clock_allowed [split [string trim [read $stream]] \n]
  close $stream
  if {[llength $clock_allowed] == 0} {
    error "wire_check: $::env(WIRES_CLOCK_ALLOWED) names no net"
  }
  foreach name $clock_allowed {
    if {$name ni $allowed} {
      error "wire_check: clock net $name is not among the ECO's nets"
    }
  }
  set clock_nets [lmap name $clock_nets {expr {$name in $clock_allowed ? [continue] : $name}}]
}

set forbidden [wire_compare $base $revised $allowed $clock_nets $::env(WIRES_REPORT)]
set stream [open $::env(WIRES_REPORT)]
puts [read $stream]
close $stream
if {[llength $forbidden] > 0} {
  puts "FAIL wire_check: wires changed outside the ECO: [join $forbidden {, }]"
  exit 1
}
puts "PASS wire_check: only the ECO's own nets changed"
