# Self-test of the timing views' derate step (view_checks.tcl), in plain tclsh
#
# view_checks_apply rewrites a small view in the form that write_timing_model writes. It must
# add each constraint's derate share, leave a constraint across clocks and one with no measured
# path as written, and stop on three bad inputs: a measure 1 ps away from the written value, a
# constraint measured only with the derates, and one measured both within a clock and across.
# Usage: tclsh flow/common/view_checks_selftest.tcl WORK_FOLDER

lassign $argv work
if {$work eq ""} {
  puts "view_checks_selftest: no work folder given"
  exit 1
}
file mkdir $work
source [file join [file dirname [info script]] view_checks.tcl]

set view {library(test) {
  cell(test) {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-21.00000");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("395.00000");
        }
        fall_constraint(scalar) {
          values("400.00000");
        }
      }
    }
    pin("b") {
      direction : input;
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("5.00000");
        }
        fall_constraint(scalar) {
          values("6.00000");
        }
      }
    }
  }
}
}

# Measures of pin a against clk, without and with the derates; a against hclk crosses clocks,
# and b has no measured path.
set plain [dict create {a clk hold rise} 10.0 {a clk hold fall} 11.0 \
  {a clk setup rise} -20.0 {a clk setup fall} -21.0]
set derated [dict create {a clk hold rise} 12.5 {a clk hold fall} 13.0 \
  {a clk setup rise} -18.0 {a clk setup fall} -19.5]
set crossing [dict create {a hclk setup rise} 1 {a hclk setup fall} 1]

proc write_view {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

proc read_values {file} {
  set stream [open $file]
  set values [lmap {match value} [regexp -all -inline {values\("([-0-9.]+)"\)} [read $stream]] {set value}]
  close $stream
  return [join $values " "]
}

set failures 0
proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# The good input
set good $work/good.lib
write_view $good $view
set patched [view_checks_apply $good $derated $plain $crossing]
expect {$patched == 4} "four constraints patched (got $patched)"
expect {[read_values $good] eq "12.50000 13.00000 -18.00000 -19.50000 395.00000 400.00000 5.00000 6.00000"} \
  "derate shares added, the crossing and the unmeasured constraints as written"
expect {[llength $::view_checks_crossing] == 2} "two constraints listed as crossing clocks"
expect {[llength $::view_checks_unmeasured] == 2} "two constraints listed as unmeasured"

# Bad inputs, each of which must stop the step
set cases {}
lappend cases "measure 1 ps off" \
  [list [dict replace $plain {a clk setup fall} -22.0] $derated $crossing] "differs from write_timing_model by 1.00 ps"
lappend cases "measured only with the derates" \
  [list [dict remove $plain {a clk hold rise}] $derated $crossing] "measured only with or only without the derates"
foreach {name inputs message} $cases {
  set file $work/bad.lib
  write_view $file $view
  lassign $inputs bad_plain bad_derated bad_crossing
  set stopped [catch {view_checks_apply $file $bad_derated $bad_plain $bad_crossing} error]
  expect {$stopped && [string first $message $error] >= 0} "stops on $name ($error)"
}

# A key measured both within one clock and across clocks stops the measure itself. Its check
# is reached with a stand-in for the timer, which gives one path end of each kind.
proc all_inputs {} { return {a} }
proc get_full_name {port} { return $port }
proc get_name {object} { return $object }
proc find_timing_paths {args} { return {end_same end_cross} }
foreach end {end_same end_cross} {
  proc $end {method args} [string map [list @END@ $end] {
    switch $method {
      vertex { return vertex }
      target_clk { return clk }
      path { return path_@END@ }
      data_arrival_time { return 1e-10 }
      target_clk_delay { return 0.0 }
      margin { return 0.0 }
    }
  }]
  proc path_$end {method args} [string map [list @END@ $end] {
    switch $method {
      start_path { return start_@END@ }
    }
  }]
}
proc vertex {method args} { return pin }
proc pin {method args} { return 0 }
proc start_end_same {method args} {
  switch $method {
    tag { return "1 WC ^max clk ^ clk_src clk crpr_pin null input a" }
    arrival { return 0.0 }
  }
}
proc start_end_cross {method args} {
  switch $method {
    tag { return "2 WC ^max hclk ^ clk_src hclk crpr_pin null input a" }
    arrival { return 0.0 }
  }
}
proc get_clocks {args} { return [lindex $args end] }
set stopped [catch {view_checks_measure} error]
expect {$stopped && [string first "both within one clock and across clocks" $error] >= 0} \
  "measure stops on a key reached within one clock and across clocks ($error)"
proc start_end_cross {method args} {
  switch $method {
    tag { return "garbled" }
    arrival { return 0.0 }
  }
}
set stopped [catch {view_checks_measure} error]
expect {$stopped && [string first "no launching clock read" $error] >= 0} \
  "measure stops on a start path tag that does not parse ($error)"

if {$failures > 0} {
  puts "FAIL view_checks_selftest: $failures expectations missed"
  exit 1
}
puts "PASS view_checks_selftest"
