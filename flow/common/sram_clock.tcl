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
# buffer that the tree builder placed on the clock port's net. A column buffer drives one
# leaf buffer beside each macro, and each leaf drives the macro's two gates: one buffer for
# all six gates of a column left 90 ps of slew at their clock pins at SS.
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

  # Gates by macro, macros by column
  set macros [dict create]
  foreach gate [::sram_clock_gates] {
    set macro [file dirname [file dirname [$gate getName]]]
    dict lappend macros $macro $gate
  }
  set columns [dict create west {} east {}]
  dict for {macro gates} $macros {
    set box [[lindex $gates 0] getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    dict lappend columns $side $macro
  }

  set master [[ord::get_db] findMaster $buffer_cell]
  foreach side {west east} {
    set column_macros [dict get $columns $side]
    if {![llength $column_macros]} {
      continue
    }
    set column_net [odb::dbNet_create $block sram_clock_$side]
    $column_net setSigType CLOCK
    set column_buffer [::sram_clock_buffer $block $master sram_clock_buffer_$side $root_net $column_net]

    set leaves {}
    foreach macro $column_macros {
      set leaf_name [string map {/ _} $macro]
      set leaf_net [odb::dbNet_create $block sram_clock_$leaf_name]
      $leaf_net setSigType CLOCK
      set leaf [::sram_clock_buffer $block $master sram_clock_buffer_$leaf_name $column_net $leaf_net]
      set gates [dict get $macros $macro]
      foreach gate $gates {
        [$gate findITerm CLK] connect $leaf_net
      }
      ::sram_clock_place $leaf $gates $dbu
      lappend leaves $leaf
    }
    ::sram_clock_place $column_buffer $leaves $dbu
  }

  global_connect
  detailed_placement
}

proc ::sram_clock_buffer {block master name input_net output_net} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# At the middle of the cells that the buffer drives
proc ::sram_clock_place {buffer loads dbu} {
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Register file clocks: [$buffer getName] drives %d cells at %.1f %.1f um" \
    [llength $loads] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
