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

# Register file hold
# Hold repair after global routing aims at 15 ps, and a register file's write data input read
# +7.6 ps at FF once routed, so the flow repairs the register files' inputs with 10 ps more
# hold uncertainty at their write clock pins.
set_clock_uncertainty -hold 18 [get_pins -hierarchical */u_macro/wclk]

# Port hold
# Inputs count from the registers' mean clock arrival, which moved by a few ps once the tree
# was routed, and scan_in[2] read +8.5 ps at FF against the flow's 15 ps. The flow repairs
# the inputs' hold against an arrival 10 ps earlier.
set_input_delay {*}$outside -min -10 $inputs
