# Functional mode
# Scan enable and test mode are tied low in functional operation, which selects the data
# inputs of the scan flops and leaves the clock gates to their enables. The gate after
# each chain then holds its scan_out low, so the chain outputs have no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan inputs
# With scan_en low, a scan_in pin reaches only the SI pin of its chain's first flop,
# which the flop does not select, so the path gets one shift period as in the flow's own
# mode. Sign-off's equivalence check proves it: with scan_en at 0 the netlist's registers
# and outputs equal the RTL's, which never reads scan_in. Chains 0 to 7 start up to 700 um
# from the scan pins at the east end, and the 400 ps budget left -62 ps at SS (run top-2).
# Before the chains are stitched the pins reach nothing.
if {[llength [get_fanout -from [get_ports {scan_in[0]}] -flat -endpoints_only]] > 0} {
  set_max_delay 10000 -from [get_ports {scan_in[*]}]
}
