# Shift clock on clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Shift clock on hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Crossings between clk_core and hclk
# The tester drives the two clock pins separately, so the paths into the other clock's
# registers keep a bound of one shift period, with no hold check across.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [all_registers -clock hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [all_registers -clock clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [all_registers -clock hclk]
set_false_path -hold -from [get_clocks hclk] -to [all_registers -clock clk_core]

# Reset release
# rst_core_n keeps the functional bound of the 1.125 GHz grade in shift mode, for both
# grades. It is tighter than the shift period needs.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_core_n]
