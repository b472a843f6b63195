# Before the clock tree
source [file join [file dirname [info script]] .. common port_buffers.tcl]
source [file join [file dirname [info script]] spine_tree.tcl]

::port_buffers BUFx4_ASAP7_75t_L

# Test mode
# The flow holds test_mode low by case analysis, so neither buffer_ports nor repair_design
# buffers it, and its port drove twelve pins along the whole spine.
set block [ord::get_db_block]
set test_loads [dict create]
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  dict lappend test_loads [::spine_tap $iterm 96] $iterm
}
::spine_tree test_mode $test_loads 96 5.4 100 BUFx4_ASAP7_75t_L

# Clock trunks
# Taps of 48 um put each partition's clock pin on a tap of its own.
set clock_nets [::spine_clock clk_core 48 10.8 100 BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L]
lappend clock_nets {*}[::spine_clock hclk 48 16.2 100 BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L]
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
global_connect

# Clock wires on M5
set_wire_rc -clock -layer M5
