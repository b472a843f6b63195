# Before global routing

# Far registers on a clock leaf get a buffer of their own (clock_leaves.tcl).
source [file join [file dirname [info script]] clock_leaves.tcl]
::clock_leaf_split $::env(CLOCK_LEAF_REACH) BUFx8_ASAP7_75t_L
detailed_placement
check_placement -verbose

# Repair after global routing
# Electrical repair on the global routes' parasitics also splits wires over
# GRT_MAX_WIRE_LENGTH um. In run rebuild-2 a BUFx3 drove a 128 um wire to one inverter
# in the collector (4.2 kOhm and 30 fF extracted): placement's and global routing's estimates
# passed it, and sign-off read 328 ps of slew at SS against 320 (the next pin read 271 ps).
proc ::repair_design_helper {} {
  repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) \
    -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
}

# The flow calls this after it has estimated the global routes' parasitics. In run top-1
# hold repair here ran for over 40 minutes on the 700 ps tree and stalled; with the spine
# trunk of run top-2 the tree left hold at +14.6 ps on placement estimates, but sign-off
# found -8.7 ps at FF on five scan paths into the settings register once routed. Hold is
# repaired here again, on the global routes' parasitics.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
