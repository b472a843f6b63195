# Input checks of a timing view with the on-chip variation derates counted in
#
# write_timing_model writes each input's setup and hold constraint from delays without the
# derates that the SDC sets (5% early and late, 10% on the register file). Flat timing applies
# them to the block's own clock and data paths, so a hold constraint at an input came out about
# 5% of the block's clock latency plus its input path short of what flat timing requires, and a
# top that met hold on the view failed it flat. This step measures every constrained input
# twice, with the derates and without, for each clock, transition and check, and adds the
# difference to the constraint that write_timing_model wrote. Clock-to-output arcs need no
# change, since the integrating level derates them as cell delays.
#
# view_checks_measure returns a dict keyed by "port clock check transition" with the
# constraint in ps over the port's register and macro endpoints, worst first: the clock's
# arrival plus the check less the data path's own delay for hold, the data path's delay plus
# the check less the clock's arrival for setup. The port's external delay is left out, since
# the derates scale it too. Output ports are left out, since the view gives those paths
# combinational arcs. view_checks_patch rewrites a Liberty file. A constraint with no
# measured path is one whose check the SDC's exceptions remove (at the top, the test pins'
# hold against hclk, under the crossings' set_false_path -hold): it is left as
# write_timing_model wrote it, and listed in the step's log and in ::view_checks_unmeasured.
# A constraint against a clock other than the one that the input's budget counts from (at the
# top, scan_en against hclk: its paths into hclk flops fall under the crossings'
# set_max_delay -ignore_clock_latency, and its paths into hclk clock gates compare edges of two
# clocks without a common period) is one that this measure does not model: on the top's views
# its value without derates differed from write_timing_model's by up to 2,480 ps. It is left as
# written, and listed in the step's log and in ::view_checks_crossing. The input's own clock is
# read from its start path's tag, and a tag that does not parse stops the step.

proc view_checks_source_clock {end} {
  set tag [[[$end path] start_path] tag]
  if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) [\^v] } $tag -> clock] \
      || [llength [get_clocks -quiet $clock]] != 1} {
    error "view_checks: no launching clock read from the start path's tag: $tag"
  }
  return $clock
}

proc view_checks_measure {} {
  set arcs [dict create]
  set ::view_checks_crossing_keys [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach check {hold setup} delay {min max} {
      foreach tr {rise fall} {
        set ends [find_timing_paths -path_delay $delay -${tr}_from $port \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {[[[$end vertex] pin] is_top_level_port]} continue
          set clock [$end target_clk]
          if {$clock eq "NULL"} continue
          set key [list $name [get_name $clock] $check $tr]
          if {[view_checks_source_clock $end] ne [get_name $clock]} {
            dict set ::view_checks_crossing_keys $key 1
            continue
          }
          set path [$end path]
          set internal [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
          set clock_delay [$end target_clk_delay]
          if {$check eq "hold"} {
            set arc [expr {($clock_delay + [$end margin] - $internal) * 1e12}]
          } else {
            set arc [expr {($internal - $clock_delay + [$end margin]) * 1e12}]
          }
          if {![dict exists $arcs $key] || $arc > [dict get $arcs $key]} {
            dict set arcs $key $arc
          }
        }
      }
    }
  }
  foreach key [dict keys $::view_checks_crossing_keys] {
    if {[dict exists $arcs $key]} {
      error "view_checks: $key measured both within one clock and across clocks"
    }
  }
  return $arcs
}

proc view_checks_patch {lib derated plain crossing} {
  set in [open $lib r]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set pin ""
  set clock ""
  set check ""
  set tr ""
  set patched 0
  set ::view_checks_max_mismatch 0.0
  set ::view_checks_unmeasured {}
  set ::view_checks_crossing {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set check [expr {$type eq "hold_rising" ? "hold" : ($type eq "setup_rising" ? "setup" : "")}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> tr]} {
    } elseif {$check ne "" && $tr ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set key [list $pin $clock $check $tr]
      if {[dict exists $crossing $key]} {
        puts "view_checks: $check $tr at $pin against $clock crosses clocks, left as written"
        lappend ::view_checks_crossing $key
        set tr ""
        lappend out $line
        continue
      }
      if {![dict exists $derated $key] && ![dict exists $plain $key]} {
        puts "view_checks: no path measured for $check $tr at $pin against $clock, left as written"
        lappend ::view_checks_unmeasured $key
        set tr ""
        lappend out $line
        continue
      }
      if {![dict exists $derated $key] || ![dict exists $plain $key]} {
        error "view_checks: $check $tr at $pin against $clock measured only with or only without the derates in $lib"
      }
      set delta [expr {[dict get $derated $key] - [dict get $plain $key]}]
      set mismatch [expr {abs($value - [dict get $plain $key])}]
      if {$mismatch > $::view_checks_max_mismatch} { set ::view_checks_max_mismatch $mismatch }
      set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
      set tr ""
      incr patched
    }
    lappend out $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  return $patched
}

# Patches the file and stops unless the measure without derates equals write_timing_model's
# value within 0.5 ps on every constraint that it patched. view_checks_selftest.tcl runs it on
# a small file, where it must pass, and on bad inputs, where it must stop.
proc view_checks_apply {lib derated plain crossing} {
  set patched [view_checks_patch $lib $derated $plain $crossing]
  puts "view_checks: $patched input constraints of $lib carry the derates;\
    largest difference between write_timing_model and the measure without derates\
    [format %.2f $::view_checks_max_mismatch] ps; left as written: [llength $::view_checks_unmeasured]\
    with no measured path, [llength $::view_checks_crossing] across clocks"
  if {$::view_checks_max_mismatch > 0.5} {
    error "view_checks: the measure without derates differs from write_timing_model by\
      [format %.2f $::view_checks_max_mismatch] ps in $lib"
  }
  return $patched
}
