# Net names of the clock balance chains on a routed top

# The first routed top named each balance buffer's output net after the buffer, which no
# Verilog netlist can hold. This stage gives those nets the names that clock_balance.tcl
# now gives them, on the filled database, so that the final report and GDS can be made
# again without routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_balance_* $name] && ![string match clock_balance_net_* $name]} {
    $net rename [string map {clock_balance_ clock_balance_net_} $name]
    incr renamed
  }
}
puts "Renamed $renamed clock balance nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
