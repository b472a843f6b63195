# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so its own delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Loads
set_load 10 [all_outputs]

# Port budgets
# Every port is registered in the partition and again in the top, so each crossing is one
# flop-to-flop hop of one clk_core period. The top gets 400 ps of it on each side (its
# clock-to-output or setup, the spine wiring and two buffers), and the partition keeps the
# rest less the uncertainty, about 460 ps, for the wire between its pins and port flops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
