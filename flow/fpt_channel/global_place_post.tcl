# After global placement
# The spares go in first, so that the stitch puts the spare flops on the chains.
source $::env(FLOW_DIR)/common/spare_cells.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
::spare_lock [ord::get_db_block]
