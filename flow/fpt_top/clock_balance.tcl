# Clock gate and partition balance

# The tree builder takes a clock gate's clock pin as a sink and does not count the branch
# behind it, and a partition's flops lie behind its own insertion delay. We delay every
# group that arrives early by a chain of buffers ahead of its clock pin, so that each
# group meets the partitions. A group is a clock gate, a partition, or the ungated
# registers of one spine tap, delayed at their root buffer. A partition's own insertion
# delay is read from its timing view, midway between its min and max clock tree path.
#
# A group that holds a register on a port path is never delayed past the target: its count
# of buffers rounds down, where the others round to the nearest. The port budgets count from
# the mean arrival of all registers, and the specification holds the registers on port paths
# within 5% of the period of that mean (44.4 ps at 1.125 GHz, 41.7 ps at 1.2 GHz). Rounded
# to the nearest, spine taps 8 and 11 got one buffer each for deficits of 10.7 and 12.3 ps,
# ended 8 to 10 ps past the target, and routing added up to 25 ps more on one trunk branch:
# the sample registers of channel 4 read 45.1 ps from the mean at SS (run rebuild-5).

# Clock gate or partition behind a register clock pin, or the clock port
proc ::balance_group {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set ::balance_pins([$inst getName]) [[$iterm getMTerm] getName]
    return [$inst getName]
  }
  set net [$iterm getNet]
  set path {}
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {[llength [$net getBTerms]] || $driver eq ""} {
      lappend ::balance_paths $path
      return ungated
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {[string match spine_*_registers_* [$driver getName]]} {
      return [$driver getName]
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
}

# Last buffer that every ungated register of a clock lies behind
proc ::balance_root {paths} {
  set root ""
  set first [lindex $paths 0]
  for {set level 0} {$level < [llength $first]} {incr level} {
    set buffer [lindex $first $level]
    foreach path $paths {
      if {[lindex $path $level] ne $buffer} {
        return $root
      }
    }
    set root $buffer
  }
  return $root
}

# Registers on port paths: those whose data input an input port reaches, and those that
# launch a path to an output port. Scan and test inputs reach the scan flops' SI and SE pins
# and clock gates' SE pins only, which are left out; a partition is no register.
proc ::balance_port_registers {} {
  set registers [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock] && [get_property $pin lib_pin_name] eq "D"} {
      dict set registers [$inst getName] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] 1
    }
  }
  return $registers
}

# {clock {group {latency pins}}} at the slow corner, in ps
# ::balance_port_groups lists the groups that hold a register on a port path.
proc ::balance_latencies {corner} {
  set groups [dict create]
  set port_registers [::balance_port_registers]
  set ::balance_port_groups [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    set ::balance_paths {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set group [::balance_group $iterm]
      dict lappend groups $clock $group [expr {[dict get $corners $corner] * 1e12}]
      if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        dict set ::balance_port_groups $clock $group 1
      }
    }
    set ::balance_roots($clock) [::balance_root $::balance_paths]
  }
  set result [dict create]
  dict for {clock entries} $groups {
    set sums [dict create]
    foreach {group latency} $entries {
      dict lappend sums $group $latency
    }
    dict for {group values} $sums {
      set total 0.0
      foreach value $values {
        set total [expr {$total + $value}]
      }
      dict set result $clock $group [expr {$total / [llength $values]}]
    }
  }
  return $result
}

# Midway between the min and max clock tree path of a hardened block's clock pin, in ps
proc ::balance_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "$liberty has no $kind"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Chain of buffers ahead of the clock pin of a gate or partition
# Nets and buffers need names of their own, since a Verilog module holds both in one
# namespace.
proc ::balance_chain {inst pin_name count buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  for {set i 0} {$i < $count} {incr i} {
    set index 0
    while {[$block findInst clock_balance_${name}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clock_balance_${name}_$index]
    set output [odb::dbNet_create $block clock_balance_net_${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

proc ::clock_balance {buffer_cell stage_ps reach_ps liberty} {
  set block [ord::get_db_block]
  set insertion [::balance_insertion $liberty]
  puts [format "Clock balance: partition insertion %.1f ps" $insertion]

  # Two passes to the same targets, the second on the latencies that the first gives
  set targets [dict create]
  foreach pass {1 2} {
    set latencies [::balance_latencies WC]
    set added 0
    dict for {clock groups} $latencies {
      set arrivals [dict create]
      dict for {group latency} $groups {
        set inst [$block findInst $group]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set latency [expr {$latency + $insertion}]
        }
        dict set arrivals $group $latency
      }
      # The partitions set the target where a clock reaches them, raised to the latest group
      # within reach_ps of them. A group that is later still stays late, so that one deep
      # branch does not delay the whole tree. Left below a later group, the registers that
      # feed it needed hold buffers for the whole difference: the collector's stage 5 and 6
      # entries, 58 ps after the partitions at SS, took about 2,500 of them (run grade-6).
      if {![dict exists $targets $clock]} {
        set blocks {}
        dict for {group arrival} $arrivals {
          set inst [$block findInst $group]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend blocks $arrival
          }
        }
        if {[llength $blocks] == 0} {
          set blocks [dict values $arrivals]
        }
        set target [tcl::mathfunc::max {*}$blocks]
        set reach [expr {$target + $reach_ps}]
        dict for {group arrival} $arrivals {
          if {$arrival > $target && $arrival <= $reach} {
            set target $arrival
          }
        }
        dict set targets $clock $target
      }
      set target [dict get $targets $clock]
      puts [format "Clock balance: pass %d, %s registers to %.1f ps" $pass $clock $target]

      dict for {group arrival} $arrivals {
        if {[dict exists $::balance_port_groups $clock $group]} {
          set count [expr {int(floor(($target - $arrival) / $stage_ps))}]
          set kind ", port registers"
        } else {
          set count [expr {int(($target - $arrival) / $stage_ps + 0.5)}]
          set kind ""
        }
        puts [format "Clock balance: pass %d, %s at %.1f ps, %d buffers%s" $pass $group $arrival $count $kind]
        if {$count <= 0} {
          continue
        }
        if {$group eq "ungated"} {
          set root $::balance_roots($clock)
          if {$root eq ""} {
            error "no common root buffer for the ungated registers of $clock"
          }
          puts "Clock balance: ungated $clock registers behind [$root getName]"
          ::balance_chain $root A $count $buffer_cell
        } else {
          set inst [$block findInst $group]
          if {[[$inst getMaster] isBlock]} {
            ::balance_chain $inst $::balance_pins($group) $count $buffer_cell
          } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            ::balance_chain $inst CLK $count $buffer_cell
          } else {
            ::balance_chain $inst A $count $buffer_cell
          }
        }
        incr added $count
      }
    }
    puts "Clock balance: pass $pass added $added buffers"
    detailed_placement
    estimate_parasitics -placement
  }
}
