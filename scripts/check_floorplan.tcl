# Floorplan and scan check of a placed level

# CHECK_LEVEL names the level, CHECK_FLOORPLAN and CHECK_PLACED its databases after the
# power grid and after global placement, and CHECK_CONFIG its flow settings. Exits with 1
# when any rule fails.
set level $::env(CHECK_LEVEL)
set failures 0

proc result {rule ok text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Flow settings and locked limits
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc limit {path table key} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  foreach line $lines {
    if {[regexp {^\s*\[(\S+)\]\s*$} $line -> section]} {
      continue
    }
    if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      return $value
    }
  }
  error "$path has no $table.$key"
}

set settings [read_settings $::env(CHECK_CONFIG)]
set limits signoff/$level.limits.toml
set top_layer [limit $limits routing top_layer]
set top_supply_layer [limit $limits routing top_supply_layer]

# Targets by level
# The top's reset synchronisers have asynchronous resets, which no ASAP7 scan flop has,
# and its chains differ in length by design.
set targets [dict create \
  fpt_channel {utilisation {51.0 53.0} chains 4 macros 6 unscanned {} spread 1} \
  fpt_top {utilisation {0.0 100.0} chains 10 macros 8 unscanned {u_core_reset_sync/* u_host_reset_sync/*} spread -1}]
set target [dict get $targets $level]

# Starting utilisation
# Cells of the scan-swapped netlist, taps and macros over the core at the power grid
# stage, before placement adds its buffers.
set block [load $::env(CHECK_FLOORPLAN)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
lassign [dict get $target utilisation] low high
result utilisation [expr {$utilisation >= $low && $utilisation <= $high}] \
  [format "%.1f%% of the core at the floorplan, target %.1f to %.1f%%" $utilisation $low $high]

# Placed database
set block [load $::env(CHECK_PLACED)]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[$block getDb] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# Routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result routing_layers [expr {$min_layer eq "M2" && $max_layer eq $top_layer}] \
  "signals on $min_layer to $max_layer, limit M2 to $top_layer"

set top_number [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_wires 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_number} {
        incr high_wires
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result supply_layers [expr {$high_wires == 0 && $supply_pin_layers eq [list $top_supply_layer]}] \
  "$high_wires supply shapes above $top_supply_layer, supply pins on [join $supply_pin_layers {, }]"

# Supply connections
# Every supply pin of a cell or macro is on a supply net, and every macro supply pin
# has a via from the grid above it.
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr loose_supply
      }
    }
  }
}
set unfed {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_layers [[$geometry getTechLayer] getName]
      }
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || ![overlaps $wire $box]} {
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] in $pin_layers} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend unfed "[$inst getName]/[$mterm getName]"
    }
  }
}
set pinless {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    lappend pinless [$net getName]
  }
}
result supply [expr {$loose_supply == 0 && [llength $unfed] == 0 && [llength $pinless] == 0}] \
  "$loose_supply cell supply pins off their nets, [llength $unfed] macro supply pins without vias[expr {[llength $unfed] ? " ([lrange $unfed 0 3])" : ""}], [llength $pinless] supply nets without pins"

# Pin side and order
# Every signal pin lies on the south edge on a vertical layer, and each bus runs LSB
# first from west to east.
set misplaced {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced [$bterm getName]
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$box yMin] != [$die yMin] || [$layer getDirection] ne "VERTICAL"} {
    lappend misplaced [$bterm getName]
  }
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict lappend buses $base [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
result pin_side [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] signal pins off the south edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

set reversed {}
dict for {base bits} $buses {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    set x [lindex $entry 1]
    if {$previous ne "" && $x <= $previous} {
      lappend reversed $base
      break
    }
    set previous $x
  }
}
result pin_order [expr {[llength $reversed] == 0}] \
  "[dict size $buses] buses, [llength $reversed] not LSB first from the west[expr {[llength $reversed] ? ": $reversed" : ""}]"

# Macros
result macro_count [expr {[llength $macros] == [dict get $target macros]}] \
  "[llength $macros] macros, [dict get $target macros] planned"

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {[llength $illegal] == 0}] \
  "[llength $illegal] problems[expr {[llength $illegal] ? ": [lrange $illegal 0 3]" : ""}]"

# Register file columns
# Even macros mirrored against the west core edge, odd ones unmirrored against the east
# edge, rows acc0, bg and acc1 from south to north, pins on M4 tracks.
if {$level eq "fpt_channel"} {
  set wrong {}
  set rows [dict create]
  set track_offset [expr {round(0.012 * $dbu)}]
  set track_pitch [expr {round(0.048 * $dbu)}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_(acc0|bg|acc1)_(even|odd)/u_macro$} $name -> row parity]} {
      lappend wrong "$name unknown"
      continue
    }
    dict lappend rows $parity [list $row [$box yMin]]
    if {$parity eq "even" && ([$inst getOrient] ne "MY" || [$box xMin] != [$core xMin])} {
      lappend wrong "$name [$inst getOrient] at x [microns [$box xMin]]"
    }
    if {$parity eq "odd" && ([$inst getOrient] ne "R0" || [$box xMax] != [$core xMax])} {
      lappend wrong "$name [$inst getOrient] at x [microns [$box xMin]]"
    }
    set pin [lindex [[[$inst getMaster] findMTerm rclk] getMPins] 0]
    set pin_box [lindex [$pin getGeometry] 0]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_y - $track_offset) % $track_pitch} {
      lappend wrong "$name pins off the M4 tracks"
    }
  }
  dict for {parity entries} $rows {
    set order {}
    foreach entry [lsort -integer -index 1 $entries] {
      lappend order [lindex $entry 0]
    }
    if {$order ne {acc0 bg acc1}} {
      lappend wrong "$parity column $order from south to north"
    }
  }
  result macro_orientation [expr {[llength $wrong] == 0}] \
    "[llength $wrong] problems[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# Partition row
# Eight unrotated partitions in one row along the north core edge, channel 0 in the west,
# with plain channels of at most 12 um between them.
if {$level eq "fpt_top"} {
  set wrong {}
  set row {}
  foreach inst $macros {
    if {![regexp {^u_channel(\d)$} [$inst getName] -> channel]} {
      lappend wrong "[$inst getName] unknown"
      continue
    }
    lappend row [list $channel [[$inst getBBox] xMin] $inst]
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMax] != [$core yMax]} {
      lappend wrong "[$inst getName] [$inst getOrient] below the north edge"
    }
  }
  set previous ""
  foreach entry [lsort -integer -index 1 $row] {
    lassign $entry channel x inst
    if {$previous ne ""} {
      set gap [expr {$x - [[$previous getBBox] xMax]}]
      if {$gap > round(12.0 * $dbu)} {
        lappend wrong "[microns $gap] um channel west of [$inst getName]"
      }
    }
    set previous $inst
  }
  set order {}
  foreach entry [lsort -integer -index 1 $row] {
    lappend order [lindex $entry 0]
  }
  if {$order ne {0 1 2 3 4 5 6 7}} {
    lappend wrong "channels $order from west to east"
  }
  result partition_row [expr {[llength $wrong] == 0}] \
    "[llength $wrong] problems[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# Keep-outs
# No row inside a macro's halo, and no placed cell over a macro. Global placement is not
# legal yet and leaves a few cells up to a few rows across a macro edge, so only cells
# deeper than 2 um count.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
    [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      lappend intrusions "row [$row getName] in the halo of [$inst getName]"
    }
  }
}
set covered 0
set depth [expr {round(2.0 * $dbu)}]
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {$x > [$macro_box xMin] + $depth && $x < [$macro_box xMax] - $depth && $y > [$macro_box yMin] + $depth && $y < [$macro_box yMax] - $depth} {
      incr covered
    }
  }
}
result keepout [expr {[llength $intrusions] == 0 && $covered == 0}] \
  "[llength $intrusions] rows in macro halos, $covered cells more than 2 um inside macros"

# Scan chains
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], past buffers only.
# Every scan flop lies on exactly one chain, and every one has its SE on scan_en.
proc through_buffers {net direction} {
  # Follows a net forward (to its single buffer load) or backward (to its buffer driver).
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "forward" && [$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
        set next [[$inst findITerm Y] getNet]
      }
      if {$direction eq "backward" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc scan_out_source {net scan_enable} {
  # Net that a chain's last flop drives: behind the scan_out buffers, and behind the AND
  # gate that holds scan_out low unless scan_en is high, where the top has one.
  set net [through_buffers $net backward]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^AND2} [[$inst getMaster] getName]]} {
      continue
    }
    set a [through_buffers [[$inst findITerm A] getNet] backward]
    set b [through_buffers [[$inst findITerm B] getNet] backward]
    if {$b eq $scan_enable} {
      return $a
    }
    if {$a eq $scan_enable} {
      return $b
    }
  }
  return $net
}

set scan_flops [dict create]
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    set allowed 0
    foreach pattern [dict get $target unscanned] {
      if {[string match $pattern [$inst getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      incr plain_flops
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loose_enable 0
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if {$net eq "NULL" || [through_buffers $net backward] ne $scan_enable} {
    incr loose_enable
  }
}

set end_exclude [expr {[dict exists $settings SCAN_END_EXCLUDE] ? [dict get $settings SCAN_END_EXCLUDE] : {}}]
set lengths {}
set broken {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set end_net [scan_out_source [$scan_out getNet] $scan_enable]
  set net [through_buffers [$scan_in getNet] forward]
  set length 0
  set last ""
  while {$net ne $end_net} {
    set next ""
    set block_pin ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
      if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> partition_chain]} {
        set block_pin [[$iterm getInst] findITerm "scan_out\[$partition_chain\]"]
      }
    }
    if {$next eq "" && $block_pin ne ""} {
      # A partition's own chain, checked at its level
      set net [through_buffers [$block_pin getNet] forward]
      continue
    }
    if {$next eq ""} {
      lappend broken "chain $chain stops after $length flops"
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      lappend broken "chain $chain passes $name twice"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  foreach pattern $end_exclude {
    if {$last ne "" && [string match $pattern [string map {\\ {}} $last]]} {
      lappend broken "chain $chain ends on $last"
    }
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set balanced [expr {[dict get $target spread] < 0 || $spread <= [dict get $target spread]}]
result scan_chains [expr {[llength $broken] == 0 && $unchained == 0 && $plain_flops == 0 && $loose_enable == 0 && $balanced}] \
  "chains of $lengths flops, $unchained scan flops off the chains, $plain_flops flops without scan, $loose_enable scan enables off scan_en[expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]"

if {$failures} {
  puts "Floorplan check: $failures rules failed"
  exit 1
}
puts "Floorplan check: all rules passed"
