# Functional mode
# Scan enable and test mode are tied low in functional operation, which selects the data
# inputs of the scan flops and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The chain outputs carry data only at the 100 MHz shift rate (the interface's scan pins).
# With scan_en low they show the last flop of each chain, and chains 0 to 7 end in their
# partition, about 700 um from the east pins, so their paths get one shift period here too.
# Before the chains are stitched, a tie cell and a buffer drive the outputs and there is
# no path.
set scan_out_sources 0
foreach cell [get_fanin -to [get_ports {scan_out[0]}] -flat -only_cells] {
  if {[get_full_name $cell] ne "" && ![regexp {^(TIE|BUF)} [get_property $cell ref_name]]} {
    incr scan_out_sources
  }
}
if {$scan_out_sources > 0} {
  set_max_delay 10000 -to [get_ports {scan_out[*]}]
}
