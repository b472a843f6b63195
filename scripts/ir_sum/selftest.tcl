# The drop sum must fail on a copy of the top's report whose VDD drop is raised just far enough
# that the two levels add up to 0.01% over the limit.
# Usage: tclsh scripts/ir_sum/selftest.tcl PARTITION_REPORT TOP_REPORT WORK_FOLDER
package require json

lassign $argv partition top work
set script [file join [file dirname [info script]] ir_sum.tcl]

# Bad copy
# The figure is replaced in the report's own text, so everything else stays as sign-off wrote it.
set channel [open $top]
set text [read $channel]
close $channel
set report [json::json2dict $text]
set old ""
if {[dict exists $report checks ir items]} {
  foreach item [dict get $report checks ir items] {
    if {[dict get $item name] eq "drop/VDD"} {
      set old [dict get $item text]
    }
  }
}
if {![regexp {^([0-9.eE+-]+) %} $old -> top_drop] || ![string is double -strict $top_drop]} {
  puts "selftest: $top has no VDD drop to raise"
  exit 1
}

# Partition's VDD drop
set channel [open $partition]
set partition_report [json::json2dict [read $channel]]
close $channel
set partition_drop ""
if {[dict exists $partition_report checks ir items]} {
  foreach item [dict get $partition_report checks ir items] {
    if {[dict get $item name] eq "drop/VDD"} {
      regexp {^([0-9.eE+-]+) %} [dict get $item text] -> partition_drop
    }
  }
}
if {![string is double -strict $partition_drop] || $partition_drop eq ""} {
  puts "selftest: $partition has no VDD drop"
  exit 1
}
set raised_drop [format %.5f [expr {3.0 - $partition_drop + 0.01}]]
if {$raised_drop <= $top_drop} {
  puts "selftest: the top's VDD drop of $top_drop % is already over the limit"
  exit 1
}
puts "selftest: top VDD drop $top_drop % raised to $raised_drop %, partition $partition_drop %"
regsub {^[0-9.eE+-]+ %} $old "$raised_drop %" new
set raised [string map [list $old $new] $text]
if {$raised eq $text} {
  puts "selftest: the VDD drop of $top could not be replaced"
  exit 1
}
file mkdir $work
set bad [file join $work report.json]
set channel [open $bad w]
puts -nonewline $channel $raised
close $channel

# Run on the bad copy
set status [catch {exec tclsh $script $partition $bad > $work/ir_sum.log}]
set channel [open $work/ir_sum.log]
set output [read $channel]
close $channel
puts -nonewline $output
if {$status && [regexp -line {^VDD .* FAIL$} $output]} {
  puts "selftest: the raised copy fails as it must"
  exit 0
}
puts "selftest: the raised copy was not caught"
exit 1
