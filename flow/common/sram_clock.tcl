# Register file clocks on their own branch

# The tree builder puts the clock gates of the register files on a macro tree and delays
# it to match the registers, so the macros were clocked after the flops and their 50 ps
# hold time took five buffers on most of their inputs. We take the gates off the clock
# before the tree is built and hang them afterwards on a branch that leaves the root
# ahead of the register tree, which clocks the macros before the flops.

# Gates that drive a macro clock pin
proc ::sram_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

proc ::sram_clock_detach {} {
  set gates [::sram_clock_gates]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
  puts "Register file clocks: [llength $gates] gates off the clock until the tree is built"
}

# One buffer for each macro column, at the middle of its gates, driven by the root
# buffer that the tree builder placed on the clock port's net.
proc ::sram_clock_attach {clock_port buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]

  set port_net [[$block findBTerm $clock_port] getNet]
  set roots [$port_net getITerms]
  if {[llength $roots] != 1} {
    error "clock port $clock_port drives [llength $roots] pins, expected the root buffer alone"
  }
  set root_net [[[[lindex $roots 0] getInst] findITerm Y] getNet]

  set columns [dict create west {} east {}]
  foreach gate [::sram_clock_gates] {
    set box [$gate getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    dict lappend columns $side $gate
  }

  set master [[ord::get_db] findMaster $buffer_cell]
  foreach side {west east} {
    set gates [dict get $columns $side]
    if {![llength $gates]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$side]
    set net [odb::dbNet_create $block sram_clock_$side]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net

    set x 0
    set y 0
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
      set box [$gate getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $gates]}]
    set y [expr {$y / [llength $gates]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Register file clocks: %d gates on sram_clock_%s at %.1f %.1f um" \
      [llength $gates] $side [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  global_connect
  detailed_placement
}
