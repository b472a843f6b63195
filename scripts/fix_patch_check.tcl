# The top's layout patch (flow/fpt_top/fix_patch.tcl) on the hold stage's database, outside the
# flow: its checks of the nets must pass there, and with FIX_DAMAGE set, on a copy in which one
# pin that it moves sits on another net, they must stop on exactly that pin.

foreach variable {FIX_DB FIX_PATCH FLOW_DIR} {
  if {![info exists ::env($variable)]} {
    error "fix_patch_check: $variable is not set"
  }
}
read_db $::env(FIX_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/common/eco_patch.tcl

if {[info exists ::env(FIX_DAMAGE)] && $::env(FIX_DAMAGE) ne ""} {
  set iterm [[eco_find Inst u_regfile/_2649_] findITerm C]
  $iterm disconnect
  $iterm connect [eco_net u_regfile/_1418_]
  puts "fix_patch_check: moved u_regfile/_2649_/C to u_regfile/_1418_"
}

if {[catch {source $::env(FIX_PATCH)} message]} {
  puts "FAIL fix_patch_check: $message"
  exit 1
}
puts "PASS fix_patch_check: [llength $eco_gates] gates and [llength $eco_moved_pins] moved pins on the expected nets"
