# Spare cells of a partition against the database that placed them

proc fail_input {message} {
  puts "FAIL spares: input $message"
  exit 1
}

proc read_block {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail_input "$variable names no database"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message] || [$db getChip] eq "NULL"} {
    fail_input "$::env($variable) could not be read"
  }
  return [[$db getChip] getBlock]
}

# Name, cell, place, orientation, status and dont_touch of every spare, tie cells included
proc spare_records {block} {
  set records [dict create]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      lassign [$inst getLocation] x y
      dict set records [$inst getName] [list [[$inst getMaster] getName] \
        [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        [$inst getOrient] [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? "dont_touch" : "touchable"}]]
    }
  }
  return $records
}

proc report {rule checked problems text} {
  if {[llength $problems] == 0} {
    puts "PASS spares: $rule $text"
    return 0
  }
  set shown [join [lrange $problems 0 4] "; "]
  if {[llength $problems] > 5} {
    append shown "; and [expr {[llength $problems] - 5}] more"
  }
  puts "FAIL spares: $rule wrong on [llength $problems] of $checked ($shown)"
  return 1
}

set reference [spare_records [read_block SPARE_REFERENCE]]
if {[dict size $reference] == 0} {
  fail_input "$::env(SPARE_REFERENCE) holds no spare cell"
}
set block [read_block SPARE_DB]
set records [spare_records $block]

# Spares that the revised design uses
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED)} stream]} {
    fail_input "$::env(SPARE_USED) could not be opened"
  }
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {![dict exists $reference $name] || [regexp {_tie_\d+$} $name]} {
      fail_input "$::env(SPARE_USED) names $name, which is no spare gate of the reference"
    }
    lappend used $name
  }
  close $stream
}

set failures 0

# Placement against the reference
set problems {}
dict for {name record} $reference {
  lassign $record master location orient
  # Spare flops stay open to repair, since the resizer and the tree builder buffer their nets.
  set touch [expr {[regexp {^(DFF|SDF)} $master] ? "touchable" : "dont_touch"}]
  set expected [list $master $location $orient LOCKED $touch]
  if {![dict exists $records $name]} {
    lappend problems "$name removed"
  } elseif {[dict get $records $name] ne $expected} {
    lappend problems "$name is [join [dict get $records $name]], not [join $expected]"
  }
}
incr failures [report placement [dict size $reference] $problems \
  "kept for all [dict size $reference] spare cells of the reference"]

set problems [lmap name [dict keys $records] {
  if {[dict exists $reference $name]} continue
  set name
}]
incr failures [report additions [dict size $records] $problems "none, [dict size $records] spare cells in all"]

# Connections
# A tie net is good when its only driver is its own cluster's tie cell.
proc tie_driver {net} {
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    [$iterm getInst] getName
  }]
  if {[llength [$net getBTerms]] > 0} {
    lappend drivers "port"
  }
  return $drivers
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![regexp {_tie_\d+$} [$inst getName]]} {
    lappend gates $inst
  }
}

set input_problems {}
set output_problems {}
set inputs 0
set outputs 0
foreach inst $gates {
  set name [$inst getName]
  if {$name in $used} {
    continue
  }
  regexp {^(spare_\d+)_} $name -> cluster
  # A spare flop has its clock, scan enable and chain, and only its D input is tied.
  set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {$flop && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net eq "NULL"} {
        lappend input_problems "$pin open"
      } elseif {[$net getName] ne "${cluster}_tie"} {
        lappend input_problems "$pin on [$net getName]"
      } elseif {[tie_driver $net] ne [list ${cluster}_tie_0]} {
        lappend input_problems "$pin on a tie net driven by [list [tie_driver $net]]"
      }
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend output_problems "$pin drives $loads loads on [$net getName]"
      }
    }
  }
}
incr failures [report inputs $inputs $input_problems \
  "on their cluster's tie net for $inputs pins, [llength $used] in use by the logic"]
incr failures [report outputs $outputs $output_problems "open on $outputs pins"]

# Counts
set clusters [dict create]
set by_master [dict create]
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[regexp {_tie_\d+$} [$inst getName]]} {
    incr ties
  } else {
    dict incr by_master [[$inst getMaster] getName]
  }
}
puts "spares: [dict size $clusters] clusters, $ties tie cells, [llength $gates] gates"
foreach master [lsort [dict keys $by_master]] {
  puts "spares: [dict get $by_master $master] $master"
}

set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && ![regexp {WELLTAP|SPACER|TIE} [$master getType]] &&
      ![regexp {^(FILL|DECAP)} [$master getName]]} {
    incr logic
  }
}
puts [format "spares: gates are %.2f%% of %d placed cells other than taps, fill and tie cells" \
  [expr {100.0 * [llength $gates] / max($logic, 1)}] $logic]

# Manhattan distance from each flop to the centre of the nearest cluster
set centres [lmap {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}]
set farthest 0.0
set farthest_flop none
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [llength $centres] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e18
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
puts [format "spares: farthest flop from a cluster centre is %.2f um away (%s)" \
  [expr {$farthest / [$block getDbUnitsPerMicron]}] $farthest_flop]

if {$failures > 0} {
  exit 1
}
