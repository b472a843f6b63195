# clk_core, 1.2 GHz grade. The flow closes the layout at this period, and the same layout
# signs off at the 1.125 GHz grade with clock_func.sdc.
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Crossings between clk_core and hclk
# The clocks are asynchronous. Each crossing enters a two-flop synchroniser, or carries a
# settings or snapshot word that stays still until a synchronised request has arrived, so
# we bound every path into the other clock's registers to one clk_core period and check
# no hold across. Paths from port to port keep their own budgets.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk_core] -to [all_registers -clock hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [all_registers -clock clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [all_registers -clock hclk]
set_false_path -hold -from [get_clocks hclk] -to [all_registers -clock clk_core]

# Reset release
# rst_core_n is released through reset_sync, so the pin is bounded by one clk_core period
# and has no hold check (ports.sdc).
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_core_n]
