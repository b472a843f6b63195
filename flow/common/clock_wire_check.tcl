# Clock wires of a revised database against its base, outside the flow: every net of the
# base's clock network (wire_clock_nets) must keep its wires exactly, as the top's hold stage
# requires of its own routing.

source [file join [file dirname [info script]] wire_compare.tcl]

foreach variable {WIRES_BASE WIRES_REVISED} {
  if {![info exists ::env($variable)]} {
    error "clock_wire_check: $variable is not set"
  }
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(WIRES_BASE)
set base_block [[$base_db getChip] getBlock]
set before [dict create]
foreach name [wire_clock_nets $base_block] {
  dict set before $name [wire_shapes [$base_block findNet $name]]
}
if {[dict size $before] == 0} {
  error "clock_wire_check: no clock net in $::env(WIRES_BASE)"
}
puts "clock_wire_check: [dict size $before] clock nets in $::env(WIRES_BASE)"

set revised_db [odb::dbDatabase_create]
odb::read_db $revised_db $::env(WIRES_REVISED)
set changed [wire_clock_changes $before [[$revised_db getChip] getBlock]]
if {[llength $changed] > 0} {
  puts "FAIL clock_wire_check: clock wires changed: [join $changed {, }]"
  exit 1
}
puts "PASS clock_wire_check: the wires of all [dict size $before] clock nets are unchanged"
