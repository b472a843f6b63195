# Timing repair after the clock tree

# Register file clocks
::sram_clock_attach clk_core BUFx8_ASAP7_75t_L

# Constraints on the built tree
# The flow drops its own SDC path after floorplan, so ours comes as CHANNEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at both corners
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
