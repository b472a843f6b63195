# Core size for the starting utilisation

set db [odb::dbDatabase_create]
odb::read_db $db $::env(SIZE_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set areas [dict create cells 0.0 flops 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match SDFH* [$master getName]]} {
      dict set areas flops [expr {[dict get $areas flops] + $area}]
    }
  }
}
set used [tcl::mathop::+ {*}[dict values [dict remove $areas flops]]]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Core for CORE_TARGET percent, about CORE_ASPECT times as high as wide. Cells of the
# scan-swapped netlist, tie cells, taps and macros count, as the power grid stage has them.
# The height is rounded to 2.16 um (rows and M4 tracks) first, then the width to 0.432 um
# (sites and M5 tracks).
set target [expr {$::env(CORE_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set height [expr {round(sqrt($used / $target * $aspect) / 2.16) * 2.16}]
set width [expr {round($used / $target / $height / 0.432) * 0.432}]

puts [format "Cells %.1f um2 (scan flops %.1f), taps %.1f um2, macros %.1f um2, total %.1f um2" \
  [dict get $areas cells] [dict get $areas flops] [dict get $areas taps] [dict get $areas macros] $used]
puts [format "Present core %.3f x %.3f um, %.1f%%" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {100.0 * $used / $core_area}]]
puts [format "Core for %.0f%%: %.3f x %.3f um, %.1f%%" $::env(CORE_TARGET) $width $height [expr {100.0 * $used / $width / $height}]]
