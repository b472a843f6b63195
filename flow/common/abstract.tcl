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

# The input checks with the derates counted in (view_checks.tcl), which the top's flow, flat
# timing and an integrating level read. The step stops unless its measure without derates
# equals write_timing_model's value within 0.5 ps on every constraint that it patches.
source [file join [file dirname [info script]] view_checks.tcl]
set derated [view_checks_measure]
set crossing $::view_checks_crossing_keys
unset_timing_derate
set plain [view_checks_measure]
set crossing [dict merge $crossing $::view_checks_crossing_keys]
view_checks_apply $lib $derated $plain $crossing
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
