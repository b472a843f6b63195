# Timing repair after the clock tree

# Constraints on the built tree
# The flow drops its own SDC path after floorplan, so ours comes as TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock gates and partitions
source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance BUFx2_ASAP7_75t_L 20 $::env(CLOCK_BALANCE_REACH) $::env(CHANNEL_VIEWS)/fpt_channel_WC.lib

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
::scan_reorder
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at both corners
# The stock cap of 20% of the instances in new buffers once stopped hold repair with
# thousands of scan shift paths under the margin, so the cap is raised.
repair_timing_helper -max_buffer_percent 80

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
