# Last hold misses on the routed top, by threshold voltage

# Not called by the flow. Run from the final report's hook (runs top-3 and top-4), its
# extract_parasitics dropped the router's patches from the database that the report then
# wrote: sign-off's routing check found 17,571 M2 minimum-area markers and lvs ten wires
# missing from the GDS. It needs a session of its own that only hands its swaps on.

# LVT and SLVT cells of one function share their layout but for the threshold implant, so
# swapping one for the other needs no placement or routing change. A hold miss on the
# routed database is mended by taking the clock buffers ahead of the capturing register
# to SLVT, one level further from the register in each round, up to its clock gate or its
# group's root: its clock then arrives earlier. The spine trunk and the balance chains are
# shared by many groups and are not touched. Parasitics are extracted as the final report
# does, and each corner reads them.
proc ::hold_vt_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) hold_vt.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Clock cells from a register's clock pin up to its gate or root, nearest first
proc ::hold_vt_clock_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match spine_* $name] || [string match clock_balance_* $name]} {
      break
    }
    lappend cells $driver
    if {[string match ICG* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set iterm [$driver findITerm A]
  }
  return $cells
}

proc ::hold_vt {margin corner rounds} {
  ::hold_vt_parasitics
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$margin * 1e-12}] \
      -group_path_count 1000 -endpoint_path_count 1]
    puts "hold_vt: round $round, [llength $ends] endpoints under $margin ps at $corner"
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {[catch {sta::sta_to_db_pin [$end pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        puts "hold_vt: $pin is not a cell pin, left alone"
        continue
      }
      set inst [$iterm getInst]
      set cells [lrange [::hold_vt_clock_cells $inst] 0 [expr {$round - 1}]]
      foreach cell $cells {
        set master [[$cell getMaster] getName]
        if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
          $cell swapMaster [$db findMaster $faster]
          puts "hold_vt: [$cell getName] from $master to $faster (for $pin)"
          incr swapped
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  puts "hold_vt: $swapped cells to SLVT"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}
