# Top floorplan: scan swap, then the partitions, so that the pins can follow them
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/fpt_top/partitions.tcl
