# Before global routing

# Setup repair only after global routing
# At the top, hold repair on global-route parasitics ran for over 40 minutes (5,000
# buffers, 2,260 iterations) and stalled at a TNS of -4.7 ns, most of it on input ports
# and scan shift paths between branches of the 700 ps tree. Hold is repaired after the
# tree only, and what is left is listed as a miss.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
