# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival hclk]

# Sample bus from the ADC front end
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_outside -max 320 $samples
set_input_delay {*}$core_outside -min 0 $samples

# Report stream
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set stream [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 400 $stream
set_output_delay {*}$core_outside -min 0 $stream

# AHB-Lite
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$host_outside -max 1250 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1250 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Scan
# Chains 0 to 8 shift on clk_core and chain 9 on hclk. The tester's pins sit beside the
# sample bus, so they get its budget of 400 ps like the stream.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$host_outside -max 400 [get_ports {scan_in[9]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$host_outside -max 400 [get_ports {scan_out[9]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[9]}]

# Scan enable and test mode reach flops of both clocks. They count from clk_core, and
# the crossing bounds cover their paths into hclk flops.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 400 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# Asynchronous resets
# rst_core_n and hresetn are asserted at any time and released through reset_sync, so each
# is bounded by one period of its own clock (rst_core_n in the clock files, since the bound
# follows the grade) and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$host_outside 0 [get_ports hresetn]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]
