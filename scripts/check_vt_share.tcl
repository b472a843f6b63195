# SLVT share of the placed cells, at most 28% at each level. Taps, fill and macros are not cells.
# Usage: VT_DB=database.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

read_db $::env(VT_DB)
set block [ord::get_db_block]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL vt_share: no cells in $::env(VT_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 28.0} {
  puts [format "FAIL vt_share: %d of %d cells are SLVT (%.1f%%), limit 28%%" $slvt $cells $share]
  exit 1
}
puts [format "PASS vt_share: %d of %d cells are SLVT (%.1f%%), limit 28%%" $slvt $cells $share]
