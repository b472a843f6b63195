# Buffer trees along the spine

# The die is a strip of 769 by 148 um, and the stock tree builder clustered its sinks
# poorly there: a 700 ps clock tree that split at the port, and leaf nets that reached
# 100 um along the spine. We build the upper levels ourselves. A net's loads are grouped
# into taps of a fixed width along the spine, and a binary tree of buffers, split at the
# median tap, reaches every tap. No wire between two buffers of the tree is longer than
# the repeater distance. The tree builder then only builds the local trees behind the taps.

# Buffer driving a new net, placed in the spine
proc ::spine_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$input_net getSigType]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr ::spine_count
  return $output
}

# Repeaters from x0 to x1, then a buffer at x1
proc ::spine_hop {master prefix x0 x1 y input_net reach} {
  set hops [expr {int(ceil(abs($x1 - $x0) / $reach))}]
  if {$hops < 1} {
    set hops 1
  }
  set net $input_net
  for {set i 1} {$i <= $hops} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($hops)}]
    set net [::spine_buffer $master ${prefix}_[incr ::spine_index] $x $y $net]
  }
  return $net
}

# Binary tree from a net at x to taps, each {x key}; gives {key net} for each tap
proc ::spine_split {master prefix x y net taps reach} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] tap_x key
    return [list $key [::spine_hop $master $prefix $x $tap_x $y $net $reach]]
  }
  set taps [lsort -real -index 0 $taps]
  set half [expr {[llength $taps] / 2}]
  set result {}
  foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set sum 0.0
    foreach tap $part {
      set sum [expr {$sum + [lindex $tap 0]}]
    }
    set center [expr {$sum / [llength $part]}]
    if {[llength $part] == 1} {
      lappend result {*}[::spine_split $master $prefix $x $y $net $part $reach]
    } else {
      set node [::spine_hop $master $prefix $x $center $y $net $reach]
      lappend result {*}[::spine_split $master $prefix $center $y $node $part $reach]
    }
  }
  return $result
}

# Tap of a load pin, from its x position
proc ::spine_tap {iterm pitch} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $pitch)}]
}

# Tree on the net of a port: loads is a dict from tap to the pins that the tap will drive
proc ::spine_tree {port_name loads pitch y reach buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set name [regsub -all {[^A-Za-z0-9]+} $port_name _]
  set ::spine_index 0
  set ::spine_count 0

  set taps {}
  dict for {tap pins} $loads {
    foreach iterm $pins {
      $iterm disconnect
    }
    lappend taps [list [expr {($tap + 0.5) * $pitch}] $tap]
  }

  set root [::spine_buffer $master spine_${name}_root $port_x $y $net]
  set tap_nets [dict create]
  foreach {tap tap_net} [::spine_split $master spine_$name $port_x $y $root $taps $reach] {
    foreach iterm [dict get $loads $tap] {
      $iterm connect $tap_net
    }
    dict set tap_nets $tap $tap_net
  }
  puts [format "Spine tree: %s, %d taps, %d buffers" $port_name [dict size $tap_nets] $::spine_count]
  return $tap_nets
}

# Clock trunk: each tap drives the partition clock pins in it, a root buffer for its
# ungated registers and one for its clock gates. The tree builder then builds a tree on
# each root's net and behind every clock gate, and those nets are returned for it.
# A gate with a large bank behind it has the latest branch of its tap, so it hangs on
# the tap itself. Gates straight on the tap left the tap nets without a tree, with up to
# 19 clock pins and a partition on one buffer.
set ::spine_large_gate 200

proc ::spine_clock {port_name pitch y reach buffer_cell root_cell} {
  set block [ord::get_db_block]
  set root_master [[ord::get_db] findMaster $root_cell]
  set name [regsub -all {[^A-Za-z0-9]+} $port_name _]
  set net [[$block findBTerm $port_name] getNet]

  set groups [dict create]
  set gated_nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set tap [::spine_tap $iterm $pitch]
    if {[$master isBlock]} {
      dict lappend groups [list $tap direct] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      set gated [[[$inst findITerm GCLK] getNet] getITerms]
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
      if {[llength $gated] > $::spine_large_gate} {
        dict lappend groups [list $tap direct] $iterm
      } else {
        dict lappend groups [list $tap gates] $iterm
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst isCore]} {
      dict lappend groups [list $tap registers] $iterm
    } else {
      error "$port_name reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock sink"
    }
  }

  # Root buffers, placed at their loads' mean position
  set loads [dict create]
  set local_nets $gated_nets
  dict for {key members} $groups {
    lassign $key tap kind
    if {$kind eq "direct"} {
      dict lappend loads $tap {*}$members
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
      $iterm disconnect
    }
    set count [llength $members]
    set buffer [odb::dbInst_create $block $root_master spine_${name}_${kind}_$tap]
    set local [odb::dbNet_create $block spine_${name}_${kind}_${tap}_net]
    $local setSigType CLOCK
    [$buffer findITerm Y] connect $local
    foreach iterm $members {
      $iterm connect $local
    }
    $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    dict lappend loads $tap [$buffer findITerm A]
    lappend local_nets [$local getName]
  }
  ::spine_tree $port_name $loads $pitch $y $reach $buffer_cell
  return $local_nets
}
