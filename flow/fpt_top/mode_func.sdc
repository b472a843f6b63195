# Functional mode
# Scan enable and test mode are tied low in functional operation, which selects the data
# inputs of the scan flops and leaves the clock gates to their enables. The gate after
# each chain then holds its scan_out low, so the chain outputs have no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
