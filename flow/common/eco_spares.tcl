# Layout ECO on spare cells: each new gate of the patch onto a spare
#
# Sourced after the patch, with eco_spares_report set to the file that lists the spares used.

# Each new gate takes the nearest free spare of its cell, or of its function at another
# drive. The patch lists cones from the leaves, so in reverse every load of a gate is
# placed before the gate itself.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lappend spares $inst
  }
}
puts "ECO: [llength $spares] spare cells in the base"

foreach gate [lreverse $eco_gates] {
  lassign $gate name master_name
  set sum_x 0
  set sum_y 0
  set count 0
  foreach entry [dict get $eco_gate_pins $name] {
    lassign $entry pin net
    if {[$::db findMaster $master_name] ne "NULL" &&
        [[[$::db findMaster $master_name] findMTerm $pin] getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set box [$load getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "ECO: $name drives no placed cell"
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]

  set best ""
  set best_rank ""
  foreach spare $spares {
    set spare_master [[$spare getMaster] getName]
    if {$spare_master eq $master_name} {
      set kind 0
    } elseif {[eco_function $spare_master] eq [eco_function $master_name]} {
      set kind 1
    } else {
      continue
    }
    set box [$spare getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    set rank [list $kind $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $spare
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare cell for $name ($master_name)"
  }
  set spares [lsearch -all -inline -not -exact $spares $best]

  # The spare's inputs leave its tie net, which keeps its tie cell and its other loads. Spares
  # and their tie nets are dont_touch, which is lifted for the edit and set again.
  set pins [dict get $eco_gate_pins $name]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      lappend eco_touched_nets $net
    }
  }
  foreach entry $pins {
    lassign $entry pin net
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: spare [$best getName] has no pin $pin"
    }
    $iterm connect $net
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: input [$iterm getName] of spare [$best getName] is left open"
    }
  }
  $best setDoNotTouch 1
  lappend eco_spares [list $name [$best getName]]
  set box [$best getBBox]
  puts [format "ECO: %s (%s) on spare %s (%s) at (%.3f, %.3f), %.1f um from its loads" $name $master_name \
    [$best getName] [[$best getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[lindex $best_rank 1] / 1000.0}]]
}

set stream [open $eco_spares_report w]
puts $stream [join [lmap entry $eco_spares {lindex $entry 1}] \n]
close $stream
