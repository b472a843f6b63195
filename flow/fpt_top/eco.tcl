# Last hold and clock slew misses, repaired on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $routed/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/fpt_top/final_pre.tcl
foreach corner {WC BC} {
  read_spef -corner $corner $routed/6_final.spef
}

# Constraints on the built tree, as after the clock tree step
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set fixed [$inst getName] 1
  }
}

# Clock leaves
# A few leaf buffers of the settings register's tree stand up to 60 um from their
# registers and missed the clock slew limit of 60 ps at TT by 7 ps. We take the next
# size for every leaf whose registers see more than 70 ps at WC.
set larger [dict create BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set resized [dict create]
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  if {[get_property $pin slew_max] > 70} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        dict set leaves [[$load getInst] getName] [$load getInst]
      }
    }
  }
}
dict for {name driver} $leaves {
  set master [[$driver getMaster] getName]
  if {![dict exists $larger $master]} {
    puts "ECO: no larger buffer for $name ($master)"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  dict set resized $name 1
  puts "ECO: $name from $master to [dict get $larger $master]"
}

# Hold
repair_timing -hold -hold_margin 4 -verbose

# Placement of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fixed $name] && ![dict exists $resized $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" && [$inst getPlacementStatus] ne "LOCKED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $fixed $name] && ![dict exists $resized $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $routed/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
