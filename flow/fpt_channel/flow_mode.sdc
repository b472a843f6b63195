# Flow mode
# The flow times functional operation with scan_en free, so that the scan paths get hold
# repair too. Sign-off times the func and shift modes with both test pins held.

# The scan pins only carry data at the 100 MHz shift rate, and scan_en only changes
# between shift and capture, so their own paths get one shift period.
set_max_delay 10000 -from [get_ports {scan_en scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# Fanout
# Global routing estimated a BUFx10 net of 81 loads in the threshold unit under the repair's
# slew bar, and once routed it reached 330 ps at FF against the 320 ps limit (make signoff
# from a clean checkout, commit 22f428d). A fanout limit makes the repair split such nets
# at placement, whatever the estimate.
set_max_fanout 40 [current_design]
