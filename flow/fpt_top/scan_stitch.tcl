# Top scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set end_exclude [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : {}}]
set column [expr {round(2.16 * $dbu)}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc ::clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Columns of 2.16 um east to west, each run up or down in turn, so that a chain reaches
# its partition near the partition's scan inputs at the west end
proc ::scan_columns {flops column} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
  }
  set order {}
  set upward 1
  foreach index [lsort -integer -decreasing [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $index]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# Clock gate behind a clock pin, or "" for an ungated register
proc ::clock_gate_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Flops of one clock gate follow each other, and the gates' groups go east to west by
# their mean position. A shift path between two branches of the clock tree needs hold
# buffers for the skew and derate between them, and a chain that mixed the branches by
# location alone took 6,400 of them.
proc ::scan_order {flops column} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [::clock_gate_of [[[lindex $flop 0] findITerm CLK] getNet]] $flop
  }
  set centers {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend centers [list $gate [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $centers] {
    lappend order {*}[::scan_columns [dict get $groups [lindex $entry 0]] $column]
  }
  return $order
}

# Moves the last flop that may end a chain to its end. SCAN_END_EXCLUDE matches the
# first stages of synchronisers, as a glob on the instance name without its escapes.
proc ::scan_end {order exclude} {
  if {[llength $order] == 0} {
    return $order
  }
  for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
    set name [string map {\\ {}} [[lindex $order $end 0] getName]]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      return [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }
  }
  error "no flop may end this scan chain"
}

# Net behind an input port, past its port buffer
proc ::port_net {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Moves an input pin to a new net and removes a tie cell left without loads
proc ::reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $iterm connect $net
}

# Net on an output pin, made if the pin has none
proc ::output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Flops by chain
# Chains 0 to 7 shift on clk_core through the spine flops under their partition and then
# through the partition's four chains in turn. Chain 8 takes the other clk_core flops,
# under the channels and at the spine's east end, and chain 9 the hclk flops.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_channel(\d)$} [$inst getName] -> channel] && [[$inst getMaster] isBlock]} {
    dict set partitions $channel $inst
  }
}
set groups [dict create]
for {set chain 0} {$chain < 10} {incr chain} {
  dict set groups $chain {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [::clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "hclk"} {
    set chain 9
  } elseif {$root eq "clk_core"} {
    set chain 8
    dict for {channel partition} $partitions {
      set partition_box [$partition getBBox]
      if {$x >= [$partition_box xMin] && $x < [$partition_box xMax]} {
        set chain $channel
      }
    }
  } else {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend groups $chain [list $inst $x $y]
}

# Stitching
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [::port_net [$block findBTerm scan_en]]
set lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
  set order [::scan_order [dict get $groups $chain] $column]
  if {$chain >= 8} {
    set order [::scan_end $order $end_exclude]
  }
  set previous [::port_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $order {
    set inst [lindex $flop 0]
    ::reconnect [$inst findITerm SI] $previous
    set previous [::output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }
  set length [llength $order]

  if {$chain < 8} {
    set partition [dict get $partitions $chain]
    for {set partition_chain 0} {$partition_chain < 4} {incr partition_chain} {
      ::reconnect [$partition findITerm "scan_in\[$partition_chain\]"] $previous
      set previous [::output_net [$partition findITerm "scan_out\[$partition_chain\]"] \
        "u_channel${chain}_scan_out_$partition_chain"]
    }
  }

  # Chain end to the scan output through a gate with scan_en, in place of its tie cell
  # The gate holds scan_out low in functional mode, as the RTL does, so that the pins
  # only toggle while the chains shift.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set previous [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $previous
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_box [$bterm getBBox]
  $gate setLocation [$port_box xMin] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  set sink $bterm
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if {$sink eq $bterm} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  } else {
    ::reconnect $sink $previous
  }
  lappend lengths $length
}

puts "Scan chains: spine flops $lengths, chains 0 to 7 also through their partitions"

# Supply pins of the buffers that placement added
global_connect
