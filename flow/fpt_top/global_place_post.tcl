# After global placement
source $::env(FLOW_DIR)/common/spare_cells.tcl
source $::env(FLOW_DIR)/fpt_top/scan_stitch.tcl
::spare_lock [ord::get_db_block]
