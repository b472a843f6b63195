# Scan chains of a partition, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set end_exclude [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : {}}]
set band [expr {round(8 * 0.27 * $dbu)}]

# Flops by location
# The flops are split west to east into SCAN_CHAINS strips of equal count. Each chain
# climbs the west half of its strip and comes back down the east half, in bands of eight
# rows, so that it starts and ends near the ports on the south edge. SDFH has only QN, so
# the data inverts at every stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

# Bands of one half strip, south to north or back
proc ::scan_bands {flops band upward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set levels [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set levels [lreverse $levels]
  }
  set order {}
  set eastward 1
  foreach level $levels {
    set sorted [lsort -integer -index 1 [dict get $rows $level]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Net behind a port, past the buffer that the flow put at the port
proc ::scan_port_net {bterm} {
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

# Pin that drives an output port: the port buffer's input, or the port itself
proc ::scan_port_sink {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [::scan_bands [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
    [::scan_bands [lrange $strip $middle end] $band 0]]

  # Chain end
  # No chain may end on a flop that matches SCAN_END_EXCLUDE (a synchroniser's first
  # stage), a glob on the instance name without its escapes.
  set end [expr {[llength $order] - 1}]
  while {$end >= 0} {
    set name [string map {\\ {}} [[lindex $order $end 0] getName]]
    set excluded 0
    foreach pattern $end_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
    incr end -1
  }
  if {$end < 0} {
    error "scan chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Stitching
  set previous [::scan_port_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set sink [::scan_port_sink [$block findBTerm "scan_out\[$chain\]"]]
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $order]
}

puts "Scan chains: [llength $lengths] of $lengths flops"

# Supply pins of the buffers that placement added
global_connect
