# Input budgets for the hold stage's repair (hold_eco.tcl), read after the flow's constraints
#
# An input's budget counts from the registers' mean clock arrival. The top's sign-off takes
# that mean over the top's own registers, since it reads the partitions as views, while flat
# timing takes it over the partitions' registers too, which sit later on the tree: there the
# inputs launch 12.2 ps later at SS, and m_axis_tready into the output slice's clock gate read
# -3.2 ps flat against +9.0 ps at the top's sign-off at 1.2 GHz (run grade-5). The stage
# repairs setup on inputs that arrive hold_eco_late (15) ps later than their budget, so that both readings
# pass. Hold is not affected, since only the -max budgets move, and the stage reports its
# figures on the flow's constraints alone.

# hold_eco.tcl sets ::hold_eco_late: 15 for the repair, then 0, which gives back the budgets of
# ports.sdc for the stage's report.
set hold_eco_late $::hold_eco_late
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival hclk]
set_input_delay {*}$core_outside -max [expr {320 + $hold_eco_late}] [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_outside -max [expr {400 + $hold_eco_late}] [get_ports m_axis_tready]
set_input_delay {*}$host_outside -max [expr {1250 + $hold_eco_late}] \
  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
