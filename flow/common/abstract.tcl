# Abstract views of a hardened level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One session for each corner (CORNERS holds one), since with several corners loaded the
# fast view takes the slow clock-to-output. VIEW_SDC sets no driving cell on the ports,
# which write_timing_model would otherwise count into every arc.
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come first, so that the port budgets count from the right clock arrival.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_clock_latency -source 0 [all_clocks]

set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $lib

# The input checks with the derates counted in (view_checks.tcl)
source [file join [file dirname [info script]] view_checks.tcl]
set derated [view_checks_measure]
unset_timing_derate
set plain [view_checks_measure]
set patched [view_checks_patch $lib $derated $plain]
puts "view_checks: $patched input constraints of $lib carry the derates;\
  largest difference between write_timing_model and the measure without derates\
  [format %.2f $::view_checks_max_mismatch] ps"
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
