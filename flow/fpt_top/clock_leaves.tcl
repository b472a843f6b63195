# Far registers on a clock leaf

# The tree builder clusters registers by count, and in run top-2 and run top-3 one leaf of
# the settings register's gate drove seven registers about 60 um away: 67 ps and, with the
# leaf one size larger, 63.5 ps of clock slew at TT against the 60 ps limit. The slew
# there comes from the wire, so a larger driver hardly helps. Every register clock pin
# farther than max_um (Manhattan) from its leaf buffer is moved to a new buffer at the
# centroid of those pins; a leaf buffer far from all of its registers moves to them. The
# global routes' estimate is not used to pick them: in run top-3 it read over 200 ps on
# clock gate pins that sign-off read under 60 ps.
proc ::clock_leaf_split {max_um buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set sta_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict set sta_pins $iterm $pin
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set master [[ord::get_db] findMaster $buffer]
  set inserted 0
  set moved 0
  dict for {name net} $nets {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set loads 0
    set sx 0
    set sy 0
    foreach load [$net getITerms] {
      if {$load eq $driver} {
        continue
      }
      incr loads
      lassign [$load getAvgXY] ok lx ly
      if {[dict exists $sta_pins $load] && abs($lx - $dx) + abs($ly - $dy) > $max_um * $dbu} {
        lappend far $load
        incr sx $lx
        incr sy $ly
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {$sx / [llength $far]}]
    set y [expr {$sy / [llength $far]}]
    if {[llength $far] == $loads} {
      # The leaf buffer itself stands away from all its registers: it moves to them.
      [$driver getInst] setLocation $x $y
      puts [format "clock_leaf_split: %s, all %d loads over %s um, its driver moved to (%.1f, %.1f)" \
        $name $loads $max_um [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr moved $loads
      continue
    }
    set leaf [odb::dbInst_create $block $master clock_leaf_$inserted]
    set leaf_net [odb::dbNet_create $block clock_leaf_${inserted}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach load $far {
      $load disconnect
      $load connect $leaf_net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts [format "clock_leaf_split: %s, %d of %d loads over %s um, clock_leaf_%d at (%.1f, %.1f)" \
      $name [llength $far] $loads $max_um $inserted [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr inserted
    incr moved [llength $far]
  }
  global_connect
  puts "clock_leaf_split: $inserted buffers, $moved clock pins moved"
}
