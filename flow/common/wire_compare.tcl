# Net-by-net comparison of the routing of two databases

# Every shape of a net's wire, in absolute coordinates and sorted, so that two routes with
# the same geometry compare equal whatever order the router wrote them in
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 - 1 - 2 - 3 {
          set previous {}
          if {$opcode != 0} {
            set previous [$wire getCoord [$decoder getJunctionValue]]
          }
          lappend shapes "path [[$decoder getLayer] getName] [$decoder getWireType] $opcode"
        }
        4 - 5 {
          if {$opcode == 4} {
            set point [$decoder getPoint]
          } else {
            set point [$decoder getPoint_ext]
          }
          if {$previous ne ""} {
            set ends [lsort [list $previous $point]]
            lappend shapes "segment [[$decoder getLayer] getName] [join $ends { - }]"
          }
          set previous $point
        }
        6 {
          lappend shapes "via [[$decoder getVia] getName] [lrange $previous 0 1]"
        }
        7 {
          lappend shapes "via [[$decoder getTechVia] getName] [lrange $previous 0 1]"
        }
        8 {
          lassign [lrange $previous 0 1] x y
          # getRect takes reference arguments, which Tcl cannot pass, so the four offsets
          # are read from the wire data that follows the opcode
          set index [$decoder getJunctionId]
          lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
          lappend shapes "patch [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}]\
            [expr {$x + $x2}] [expr {$y + $y2}]"
        }
        9 {
          lappend shapes "pin [[$decoder getITerm] getName]"
        }
        10 {
          lappend shapes "pin [[$decoder getBTerm] getName]"
        }
        11 {
          set rule [$decoder getRule]
          lappend shapes "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes "special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
    }
  }
  return [lsort $shapes]
}

proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_shapes $net]
  }
  return $signatures
}

# Nets of the clock network: those the tree builder marked, and every net on a clock pin
proc wire_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] 1
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set nets [$net getName] 1
        break
      }
    }
  }
  return [dict keys $nets]
}

# Clock nets whose wires differ from the shapes recorded before (a dict of net name to
# wire_shapes), or that are gone
proc wire_clock_changes {before block} {
  set changed {}
  foreach name [dict keys $before] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_shapes $net] ne [dict get $before $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Compares two sets of signatures and writes one line for each net whose shapes differ.
# A changed net is allowed only if it is in the allowed list and not on the clock network.
# Returns the nets that are not allowed.
proc wire_compare {base revised allowed clock_nets report_file} {
  set allowed_set {}
  foreach name $allowed {
    dict set allowed_set $name 1
  }
  set clock_set {}
  foreach name $clock_nets {
    dict set clock_set $name 1
  }

  set changed {}
  foreach name [lsort -unique [concat [dict keys $base] [dict keys $revised]]] {
    set old [expr {[dict exists $base $name] ? [dict get $base $name] : {}}]
    set new [expr {[dict exists $revised $name] ? [dict get $revised $name] : {}}]
    if {$old eq $new && [dict exists $base $name] == [dict exists $revised $name]} {
      continue
    }
    set count {}
    foreach shape $old {
      dict incr count $shape
    }
    set kept 0
    foreach shape $new {
      if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
        dict incr count $shape -1
        incr kept
      }
    }
    set removed [expr {[llength $old] - $kept}]
    set added [expr {[llength $new] - $kept}]
    if {[dict exists $clock_set $name]} {
      set state clock
    } elseif {![dict exists $allowed_set $name]} {
      set state untouched
    } else {
      set state eco
    }
    lappend changed [list $name $state $removed $added [llength $old] [llength $new]]
  }

  set stream [open $report_file w]
  puts $stream [format "%-10s %8s %8s %8s %8s  %s" class removed added base revised net]
  set forbidden {}
  foreach entry $changed {
    lassign $entry name state removed added old new
    puts $stream [format "%-10s %8d %8d %8d %8d  %s" $state $removed $added $old $new $name]
    if {$state in {clock untouched}} {
      lappend forbidden $name
    }
  }
  puts $stream "[llength $changed] nets with changed wires, [llength $forbidden] of them outside the ECO or on the clock network"
  close $stream
  return $forbidden
}

# Metal rectangles of a net's wire: segments at their rule's width with their end
# extensions, the metal of each via, and patches
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set width 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set previous {}
        if {$opcode != 0} {
          set previous [$wire getCoord [$decoder getJunctionValue]]
        }
        set width [[$decoder getLayer] getWidth]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$opcode == 4} {
          set point [$decoder getPoint]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {$previous ne ""} {
          set half [expr {$width / 2}]
          lassign $previous x1 y1 ext1
          lassign $point x2 y2 ext2
          if {$ext1 eq ""} {
            set ext1 $half
          }
          if {$ext2 eq ""} {
            set ext2 $half
          }
          if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
          }
          if {$y1 == $y2} {
            lappend rects [list [[$decoder getLayer] getName] [expr {$x1 - $ext1}] [expr {$y1 - $half}] \
              [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
          } else {
            lappend rects [list [[$decoder getLayer] getName] [expr {$x1 - $half}] [expr {$y1 - $ext1}] \
              [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
          }
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
      8 {
        lassign $previous x y
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        lappend rects [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $rects
}

# Pairs of a listed net and a net with a non-default rule that stand closer than the rule's
# spacing on that layer. Returns one line for each such pair of rectangles.
proc wire_rule_clearance {block names} {
  set tech [[$block getDb] getTech]
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $names} {
      continue
    }
    foreach rect [wire_rects $net] {
      set layer [lindex $rect 0]
      lappend ruled [list [$net getName] [[$rule getLayerRule [$tech findLayer $layer]] getSpacing] {*}$rect]
    }
  }

  set faults {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach mine [wire_rects $net] {
      lassign $mine own_layer ax1 ay1 ax2 ay2
      foreach theirs $ruled {
        lassign $theirs other spacing layer bx1 by1 bx2 by2
        if {$own_layer ne $layer} {
          continue
        }
        set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
        set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          lappend faults "$name $other $layer ($ax1 $ay1 $ax2 $ay2) ($bx1 $by1 $bx2 $by2) spacing $spacing"
        }
      }
    }
  }
  return $faults
}

# A net's wire as a list of encoder steps, and the wire written again from such a list.
# Only what the detailed router writes is handled: paths and their branches, points, vias,
# patches, pin connections and rules.
proc wire_record {net} {
  set wire [$net getWire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      }
      1 - 2 - 3 {
        # A branch from an earlier point or via, named by its index in the wire's data. The
        # replay writes the same steps in the same order, so the index is the same there.
        set kind [dict get {1 junction 2 short 3 virtual} $opcode]
        lappend steps [list $kind [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      }
      4 {
        lappend steps [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list via [$decoder getVia]]
      }
      7 {
        lappend steps [list techvia [$decoder getTechVia]]
      }
      8 {
        set index [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 {
        lappend steps [list iterm [$decoder getITerm]]
      }
      10 {
        lappend steps [list bterm [$decoder getBTerm]]
      }
      11 {
        lappend steps [list rule [$decoder getRule]]
      }
      default {
        odb::delete_dbWireDecoder $decoder
        error "wire_record: opcode $opcode in [$net getName] is not handled"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

proc wire_replay {net steps} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    switch [lindex $step 0] {
      path {
        set next [lindex $steps [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $step 1] [lindex $step 2] [lindex $next 1]
          incr i
        } else {
          $encoder newPath [lindex $step 1] [lindex $step 2]
        }
      }
      junction - short - virtual {
        lassign $step kind junction layer type
        set next [lindex $steps [expr {$i + 1}]]
        set rule {}
        if {[lindex $next 0] eq "rule"} {
          set rule [list [lindex $next 1]]
          incr i
        }
        switch $kind {
          junction { $encoder newPath $junction $type {*}$rule }
          short { $encoder newPathShort $junction $layer $type {*}$rule }
          virtual { $encoder newPathVirtualWire $junction $layer $type {*}$rule }
        }
      }
      point {
        $encoder addPoint {*}[lrange $step 1 end]
      }
      via {
        $encoder addVia [lindex $step 1]
      }
      techvia {
        $encoder addTechVia [lindex $step 1]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
