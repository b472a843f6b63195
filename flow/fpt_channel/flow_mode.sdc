# Flow mode
# The flow times functional operation with scan_en free, so that the scan paths get hold
# repair too. Sign-off times the func and shift modes with both test pins held.

# The scan pins only carry data at the 100 MHz shift rate, and scan_en only changes
# between shift and capture, so their own paths get one shift period.
set_max_delay 10000 -from [get_ports {scan_en scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]
