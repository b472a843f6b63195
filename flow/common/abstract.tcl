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

# The input checks with the derates counted in (view_checks.tcl), for the partition's views
# (VIEW_DERATES=1), which the top's flow and flat timing read. The step stops unless its measure
# without derates equals write_timing_model's value within 0.5 ps on every constraint. On the
# top's views it differed by up to 2,480 ps on some input (run release-2), so those hand-off
# views keep write_timing_model's checks as written.
if {[info exists ::env(VIEW_DERATES)] && $::env(VIEW_DERATES) eq "1"} {
  source [file join [file dirname [info script]] view_checks.tcl]
  set derated [view_checks_measure]
  unset_timing_derate
  set plain [view_checks_measure]
  set patched [view_checks_patch $lib $derated $plain]
  puts "view_checks: $patched input constraints of $lib carry the derates;\
    largest difference between write_timing_model and the measure without derates\
    [format %.2f $::view_checks_max_mismatch] ps; [llength $::view_checks_unmeasured] left as written\
    with no measured path"
  if {$::view_checks_max_mismatch > 0.5} {
    error "view_checks: the measure without derates differs from write_timing_model by\
      [format %.2f $::view_checks_max_mismatch] ps in $lib"
  }
} else {
  puts "view_checks: not applied to $lib (VIEW_DERATES is not 1); its input checks are\
    write_timing_model's, without the derates"
}
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
