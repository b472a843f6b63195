# Scan chains in clock leaf order, after the tree
#
# The chains are stitched after global placement (scan_stitch.tcl), before the tree exists,
# so a chain by location steps between clock leaves about every second flop. Each such shift
# path then needs hold buffers for the skew and the derates below the last common buffer. Once
# the tree is built we keep each chain's flops, its head and its end, and order them again:
# clock gates as before, each gate's leaves east to west, each leaf's flops in columns.

# Net that drives a pin, past buffers that lie on the chain only
proc ::scan_link_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return $net
    }
    lappend ::scan_link_buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Next pin on a chain from a net: a flop's SI, a partition's scan input or the chain's output
# gate, through buffers
proc ::scan_next {net chain} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return $iterm
      }
      if {[$inst getName] eq "scan_out_gate_$chain"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan chain $chain breaks at net [$net getName]"
}

# Clock gate above a clock net, or "" for an ungated register
proc ::scan_leaf_gate {net} {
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

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups ordered east to west by their mean x
proc ::scan_east_to_west {groups} {
  set centers {}
  dict for {key members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex [::scan_center $flop] 0]}]
    }
    lappend centers [list $key [expr {$sum / [llength $members]}]]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $centers] {lindex $entry 0}]
}

# Columns of 2.16 um east to west, each run up or down in turn
proc ::scan_leaf_columns {flops} {
  set column [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns [dict create]
  foreach flop $flops {
    lassign [::scan_center $flop] x y
    dict lappend columns [expr {$x / $column}] [list $flop $y]
  }
  set order {}
  set upward 1
  foreach index [lsort -integer -decreasing [dict keys $columns]] {
    set sorted [lsort -integer -index 1 [dict get $columns $index]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set upward [expr {!$upward}]
  }
  return $order
}

proc ::scan_reorder {} {
  set block [ord::get_db_block]
  set ::scan_link_buffers {}
  set links 0
  set leaf_steps_before 0
  set leaf_steps_after 0

  for {set chain 0} {$chain < 10} {incr chain} {
    # Chain as stitched: head net, flops, and the pin at its end
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set head $net
    set flops {}
    while {1} {
      set iterm [::scan_next $net $chain]
      if {[[$iterm getMTerm] getName] ne "SI"} {
        set tail $iterm
        break
      }
      lappend flops [$iterm getInst]
      set net [[[$iterm getInst] findITerm QN] getNet]
    }

    # Flops by clock gate and leaf
    set gates [dict create]
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend gates [::scan_leaf_gate $leaf] $flop
    }
    set order {}
    foreach gate [::scan_east_to_west $gates] {
      set leaves [dict create]
      foreach flop [dict get $gates $gate] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
      }
      foreach leaf [::scan_east_to_west $leaves] {
        lappend order {*}[::scan_leaf_columns [dict get $leaves $leaf]]
      }
    }
    # The stitch chose a last flop that is no synchroniser's first stage, and it stays last.
    if {$chain >= 8} {
      set last [lindex $flops end]
      set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
    }
    if {[lsort $order] ne [lsort $flops]} {
      error "scan chain $chain: the new order does not hold the same flops"
    }
    foreach list [list $flops $order] counter {leaf_steps_before leaf_steps_after} {
      set previous ""
      foreach flop $list {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # Links in the new order
    set source $head
    foreach flop $order {
      set iterm [$flop findITerm SI]
      ::scan_link_source [$iterm getNet]
      $iterm disconnect
      $iterm connect $source
      set source [[$flop findITerm QN] getNet]
      incr links
    }
    ::scan_link_source [$tail getNet]
    $tail disconnect
    $tail connect $source
  }

  # Buffers that only drove a chain link. They are sorted by name: sorted as object handles,
  # whose text follows the memory address, the order of the removals changed from run to run,
  # and with it the database's object numbers and the routed top's wires.
  set removed 0
  set buffers [lmap name [lsort -unique [lmap buffer $::scan_link_buffers {$buffer getName}]] \
    {$block findInst $name}]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      } else {
        lappend kept $buffer
      }
    }
    set buffers $kept
  }
  puts "Scan reorder: $links links, leaf changes $leaf_steps_before before and $leaf_steps_after after,\
    $removed link buffers removed"
}
