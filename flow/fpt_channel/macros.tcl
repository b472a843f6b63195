# Register file columns of the channel partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The macro pins sit 0.060 um plus a multiple of 0.144 um above the macro origin, so an
# origin on a multiple of 0.048 um puts every pin on an M4 track.
set track_step [expr {round(0.048 * $dbu)}]

# A gap of two M4 tracks keeps the supply rails of stacked macros apart and leaves no row
# between them.
set gap [expr {2 * $track_step}]

# Macros by query
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  error "expected six register files, found [llength $macros]"
}

# All pins lie on the macro's west edge. We mirror the even macros (MY) in the west
# column and keep the odd ones R0 in the east column, so every pin faces the central
# channel. Rows run acc0, bg, acc1 from south to north and end at the north core edge,
# which leaves the south band behind the ports to the sequencer, tracker and FIFO.
set row_order {acc0 bg acc1}
foreach inst $macros {
  if {![regexp {u_(acc0|acc1|bg)_(even|odd)/u_macro$} [$inst getName] -> row parity]} {
    error "register file [$inst getName] has no place in the floorplan"
  }

  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set level [lsearch $row_order $row]

  set top [expr {[$core yMax] - (2 - $level) * ($height + $gap)}]
  set y [expr {(($top - $height) / $track_step) * $track_step}]

  if {$parity eq "even"} {
    set x [$core xMin]
    set orientation MY
  } else {
    set x [expr {[$core xMax] - $width}]
    set orientation R0
  }

  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}
