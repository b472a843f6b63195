# Flat timing of fpt_top with its partitions' netlists, one corner and mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_SESSION_OUT)

proc fail {message} {
  puts "FAIL $::corner $::mode: $message"
  exit 1
}

proc require {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Inputs
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
  require $::env($name)
}
# The functional clock file follows the speed grade (FLAT_GRADE, empty or _1200), and
# shift mode has one clock file for both grades.
set clock_file clock_$mode
if {$mode eq "func"} {
  append clock_file $::env(FLAT_GRADE)
}
set sdc_files [list $clock_file mode_$mode drivers ports]
foreach name $sdc_files {
  require $::env(FLAT_SDC_DIR)/$name.sdc
}

# Libraries
# The flow's lists for the corner, LVT and SLVT, and the register file's typical view
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries [glob -nocomplain $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*]
if {[llength $libraries] != 10} {
  fail "expected 10 cell libraries at $process in $library_dir, found [llength $libraries]"
}
require $library_dir/fakeregfile_128x64.lib
lappend libraries $library_dir/fakeregfile_128x64.lib

# The kit's tables with a timing group on an output pin give one warning each.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# Netlists
# The partition is linked as its netlist, and no Liberty view of it is read.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
if {![link_design fpt_top]} {
  fail "fpt_top does not link"
}
set partitions [get_cells * -filter "ref_name == fpt_channel"]
if {[llength $partitions] != 8} {
  fail "expected 8 instances of fpt_channel, found [llength $partitions]"
}

# Parasitics
# Every SPEF must be read before the first timing update. A net that crosses into a
# partition keeps whatever parasitics the delay calculator found for it at that update.
# The reader only warns about a net, pin or instance that it can't match, and run.sh
# fails the session on any warning in its log.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# A driver without loads, such as a spare input port or a tree's dummy load, has no
# parasitics, so only drivers with loads count.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [read_file $out/annotation.rpt]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of partially unannotated drivers in $out/annotation.rpt"
}
if {$partial > 0} {
  fail "$partial partially unannotated drivers, see $out/annotation.rpt"
}
set unannotated 0
foreach name [regexp -all -inline -line {^\s+\S+$} $annotation] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    puts "unannotated driver with loads: $name"
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated unannotated drivers with loads"
}

# Constraints
# The top's constraints of the mode, read with the tree built, so that the port budgets
# count from the mean clock arrival as in sign-off.
set ::clock_tree_built 1
foreach name $sdc_files {
  read_sdc $::env(FLAT_SDC_DIR)/$name.sdc
}
set_propagated_clock [all_clocks]

# In shift mode scan_en holds every clock gate's SE at 1, and OpenSTA then passes no clock
# edge through the ICG cell, which would leave every register behind a gate unclocked.
# The session sets SE to 0 on each gate instead: the clock then reaches those registers
# through the gate as it does through an open gate. Message 1521 says that this constant
# differs from the propagated one, once for each gate.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    fail "no clock gate found"
  }
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "clock gates opened for shift: [llength $gates]"
}

# The register file has only a typical view, so its delays get the partition's 10% derate,
# which the top's constraints leave out.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Slack
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    fail "no $check slack ($worst)"
  }
  lappend figures $worst [total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 > $out/$check.rpt
}

# Crossings between the levels
set boundary [get_pins -of_objects $partitions]
foreach side {max min} {
  report_checks -path_delay $side -through $boundary -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 >> $out/boundary.rpt
}

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set text [read_file $out/unconstrained.rpt]
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained]} {
  fail "no count in $out/unconstrained.rpt"
}

set row [format "%s %s %.1f %.1f %.1f %.1f %d" $corner $mode {*}$figures $unconstrained]
set channel [open $out/row.txt w]
puts $channel $row
close $channel
puts "ROW $row"
