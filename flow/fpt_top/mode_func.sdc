# Functional mode
# Scan enable and test mode are tied low in functional operation, which selects the data
# inputs of the scan flops and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The chain outputs carry data only at the 100 MHz shift rate (the interface's scan pins).
# With scan_en low they show the last flop of each chain, and chains 0 to 7 end in their
# partition, about 700 um from the east pins, so their paths get one shift period here too.
set_max_delay 10000 -to [get_ports {scan_out[*]}]
