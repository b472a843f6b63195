# clk_core, 1.2 GHz grade. The flow closes the layout at this period, and the same layout
# signs off at the 1.125 GHz grade with clock_func.sdc.
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
