# Final netlist of a level with the kit's cells, linked flat

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# The partition netlist is read beside the top's, so link_design flattens the eight
# partition instances and each top chain can be followed through them end to end.
foreach netlist $::env(FLUSH_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLUSH_LEVEL)
set block [ord::get_db_block]
