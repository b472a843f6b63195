# Static drop of the partition and the top added per rail, at most 3% in all
# Usage: tclsh scripts/ir_sum/ir_sum.tcl build/signoff/fpt_channel/report.json build/signoff/fpt_top/report.json
package require json

set limit 3.0
set rails {VDD VSS}

if {[llength $argv] != 2} {
  puts "usage: tclsh ir_sum.tcl PARTITION_REPORT TOP_REPORT"
  exit 2
}

# Worst drop per rail
# Sign-off gives the drop of each rail only in the text of its ir item, such as
# "0.31729 % (at most 0.5), 2.22 mV at ...". A rail without such an item counts as missing.
proc drops {path} {
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  set found [dict create]
  if {![dict exists $report checks ir items]} {
    return [list [dict get $report name] $found]
  }
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail] &&
        [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent] &&
        [string is double -strict $percent]} {
      dict set found $rail $percent
    }
  }
  return [list [dict get $report name] $found]
}

set levels {}
foreach path $argv {
  if {![file readable $path]} {
    puts "FAIL ir_sum: missing $path"
    exit 1
  }
  if {[catch {drops $path} level]} {
    puts "FAIL ir_sum: $path can't be read ($level)"
    exit 1
  }
  lappend levels $level
}
lassign $levels partition top

# Table
set failed 0
puts [format "%-5s %12s %12s %8s %8s" Rail [lindex $partition 0] [lindex $top 0] Sum Limit]
foreach rail $rails {
  set cells {}
  set figures {}
  foreach level $levels {
    if {[dict exists [lindex $level 1] $rail]} {
      set percent [dict get [lindex $level 1] $rail]
      lappend cells [format %.3f $percent]
      lappend figures $percent
    } else {
      lappend cells missing
    }
  }
  if {[llength $figures] < 2} {
    set sum -
    set verdict "FAIL (figure missing)"
  } else {
    set verdict [expr {[tcl::mathop::+ {*}$figures] > $limit ? "FAIL" : "PASS"}]
    set sum [format %.3f [tcl::mathop::+ {*}$figures]]
  }
  puts [format "%-5s %12s %12s %8s %8.1f  %s" $rail {*}$cells $sum $limit $verdict]
  if {$verdict ne "PASS"} {
    set failed 1
  }
}

if {$failed} {
  puts "FAIL ir_sum: static drop of the two levels over $limit% or not measured"
  exit 1
}
puts "PASS ir_sum: static drop of the two levels within $limit% on every rail"
