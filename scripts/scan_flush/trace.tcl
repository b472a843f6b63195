# Scan chains of a final netlist, traced from scan_in[i] through SI and QN to scan_out[i]

set level $::env(FLUSH_LEVEL)
set out_dir $::env(FLUSH_DIR)
source [file join [file dirname [info script]] read_netlist.tcl]

# Scan ends reached from a net through buffers and inverters, each as {kind object inversions}
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {[regexp {^AND2} $master]} {
      # Gate that holds a chain's scan_out low unless scan_en is high
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {[port_behind [$other getNet]] eq "scan_en"} {
        lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
      }
    }
  }
  return $found
}

# Input port behind a net, through buffers
proc port_behind {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [port_behind [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}

# Clock port behind a clock net, through buffers, inverters and clock gates
set roots [dict create]
proc clock_root {net} {
  global roots
  set key [$net getId]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set root [clock_root [[$driver findITerm CLK] getNet]]
    }
  }
  dict set roots $key $root
  return $root
}

# Scan flops by clock
set flops [dict create]
set per_clock [dict create]
set failures 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm CLK] getNet]
  set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
  if {$root eq ""} {
    puts "trace: FAIL $name has no clock port behind its CLK pin"
    incr failures
  }
  dict set flops [$inst getId] [list $name $root -1]
  dict incr per_clock $root
}

# Chains
set chain 0
set lengths {}
set inversion_counts {}
set traced {}
set chain_clocks {}
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set order {}
  set inversions 0
  set clock ""
  set problem ""
  set net [$scan_in getNet]
  while {$problem eq ""} {
    set where [expr {[llength $order] ? [lindex $order end] : "scan_in\[$chain\]"}]
    set found [expr {$net eq "NULL" ? {} : [scan_loads $net 0]}]
    if {[llength $found] == 0} {
      set problem "no scan input follows $where"
      break
    }
    if {[llength $found] > 1} {
      set problem "$where drives [llength $found] scan inputs"
      break
    }
    lassign [lindex $found 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "$where drives $object"
      } elseif {[llength $order] == 0} {
        set problem "no flop between scan_in\[$chain\] and $object"
      }
      break
    }
    lassign [dict get $flops [$object getId]] name root owner
    if {$owner >= 0} {
      set problem "$where drives $name of chain $owner"
      break
    }
    if {$clock eq ""} {
      set clock $root
    } elseif {$root ne $clock} {
      set problem "$name is on $root, the flops before it on $clock"
    }
    dict set flops [$object getId] [list $name $root $chain]
    lappend order $name
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "trace: FAIL chain $chain after [llength $order] flops, $problem"
    incr failures
  }

  set file [open $out_dir/chain_$chain.txt w]
  puts $file [join $order "\n"]
  close $file
  lappend lengths [llength $order]
  lappend inversion_counts $inversions
  lappend traced [expr {$problem eq ""}]
  lappend chain_clocks $clock
  incr chain
}
if {$chain == 0} {
  puts "trace: FAIL $level has no scan_in\[0\]"
  exit 1
}

# Every scan flop on exactly one chain of its clock
dict for {clock count} $per_clock {
  set chained 0
  foreach length $lengths chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      incr chained $length
    }
  }
  set loose {}
  dict for {id flop} $flops {
    lassign $flop name root owner
    if {$root eq $clock && $owner < 0} {
      lappend loose $name
    }
  }
  set verdict [expr {$chained == $count && [llength $loose] == 0 ? "PASS" : "FAIL"}]
  puts "trace: $verdict [expr {$clock eq "" ? "no clock" : $clock}] has $count scan flops, $chained of them on chains, [llength $loose] on none"
  if {$verdict eq "FAIL"} {
    incr failures
    foreach name [lrange $loose 0 9] {
      puts "trace:   off the chains: $name"
    }
  }
}

# Chain figures for the testbench
set parities [lmap count $inversion_counts {expr {$count % 2}}]
set file [open $out_dir/chains.svh w]
puts $file "localparam int CHAINS = $chain;"
puts $file "localparam int CYCLES = [expr {2 * [tcl::mathfunc::max {*}$lengths] + 64}];"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam int INVERSIONS \[CHAINS\] = '{[join $inversion_counts {, }]};"
puts $file "localparam bit INVERTED \[CHAINS\] = '{[join $parities {, }]};"
puts $file "localparam bit TRACED \[CHAINS\] = '{[join $traced {, }]};"
close $file

# Level instance for the testbench
# Both clock pins take the one shift clock and both resets the one reset. Other inputs
# are held low and other outputs left open.
set tied {clk_core clock hclk clock rst_core_n reset_n hresetn reset_n scan_en scan_en test_mode test_mode scan_in scan_in scan_out scan_out}
set ports [dict create]
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  dict set ports $port [$bterm getIoType]
}
set connections {}
foreach port [lsort [dict keys $ports]] {
  if {[dict exists $tied $port]} {
    lappend connections "    .$port\([dict get $tied $port]\)"
  } elseif {[dict get $ports $port] eq "INPUT"} {
    lappend connections "    .$port\('0\)"
  } else {
    lappend connections "    .$port\(\)"
  }
}
set file [open $out_dir/level.svh w]
puts $file "  $level dut (\n[join $connections ",\n"]\n  );"
close $file

puts "trace: $level, $chain chains of $lengths flops"
exit [expr {$failures > 0}]
