# Functional mode
# Scan enable and test mode are tied low in functional operation, which selects the data
# inputs of the scan flops and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
