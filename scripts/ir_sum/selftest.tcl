# The drop sum must fail on a copy of the top's report whose VDD drop is raised to 3%.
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
if {![regsub {^[0-9.eE+-]+ %} $old {3.00000 %} new]} {
  puts "selftest: $top has no VDD drop to raise"
  exit 1
}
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
