# Flow mode
# The flow times functional operation with scan_en free, so that the scan paths get hold
# repair too. Sign-off times the func and shift modes with both test pins held.

# The scan pins only carry data at the 100 MHz shift rate, and scan_en only changes
# between shift and capture, so their own paths get one shift period.
set_max_delay 10000 -from [get_ports {scan_en scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# test_mode is a static pin, low in operation. Left free, its reset bypass would join the
# clocks through hreadyout.
set_case_analysis 0 [get_ports test_mode]

# Port hold
# Inputs count from the registers' mean clock arrival, which moves once the tree is routed,
# and 41 sample inputs read +1.8 ps or more at FF against the flow's 15 ps (run grade-1). The
# flow repairs the inputs' hold against an arrival 10 ps earlier.
set_input_delay {*}$core_outside -min -10 [concat $samples [get_ports m_axis_tready] $core_scan_in $test_controls]
set_input_delay {*}$host_outside -min -10 [concat $host_inputs [get_ports {scan_in[9]}]]
