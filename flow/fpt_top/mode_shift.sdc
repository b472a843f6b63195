# Shift mode
# The tester holds scan enable and test mode high while it shifts, which selects the scan
# inputs of the flops and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
