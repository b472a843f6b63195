# Damaged copy of a routed database for the wire check
# DAMAGE_MODE shift moves the first path of the first routed clock net by one M2 pitch.
# DAMAGE_MODE destroy removes the wire of the first routed signal net outside DAMAGE_KEEP.

foreach variable {DAMAGE_IN DAMAGE_OUT DAMAGE_MODE DAMAGE_KEEP} {
  if {![info exists ::env($variable)]} {
    error "wire_damage: $variable is not set"
  }
}

source [file join [file dirname [info script]] wire_compare.tcl]

set db [odb::dbDatabase_create]
odb::read_db $db $::env(DAMAGE_IN)
set block [[$db getChip] getBlock]

set stream [open $::env(DAMAGE_KEEP)]
set keep [split [string trim [read $stream]] \n]
close $stream

set victim NULL
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getName] in $keep} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {($::env(DAMAGE_MODE) eq "shift") == $clock} {
    set victim $net
    break
  }
}
if {$victim eq "NULL"} {
  error "wire_damage: no net to damage"
}

switch $::env(DAMAGE_MODE) {
  destroy {
    odb::dbWire_destroy [$victim getWire]
  }
  shift {
    set pitch [[[$db getTech] findLayer M2] getPitch]
    set steps {}
    set paths 0
    foreach step [wire_record $victim] {
      if {[lindex $step 0] eq "path"} {
        incr paths
      }
      if {[lindex $step 0] eq "point" && $paths == 1} {
        lset step 2 [expr {[lindex $step 2] + $pitch}]
      }
      lappend steps $step
    }
    wire_replay $victim $steps
  }
  default {
    error "wire_damage: unknown mode $::env(DAMAGE_MODE)"
  }
}

puts "wire_damage: $::env(DAMAGE_MODE) on [$victim getName]"
odb::write_db $db $::env(DAMAGE_OUT)
