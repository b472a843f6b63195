# Channel partition pins on the south edge

# West to east, each bus LSB first. The clock and reset sit near the middle of the edge.
set pin_order {
  scan_in scan_en test_mode
  smp_valid smp_data
  tb_word tb_first_pulse tb_last_pulse tb_window tb_restart tb_frame
  clk_core rst_core_n
  cfg_enable cfg_profile_enable cfg_shift cfg_scale
  rpt_credit rpt_tvalid rpt_tlast rpt_tdata
  sts_overrun sts_report_drop sts_frame_done sts_locked
  scan_out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Ports by name and bit
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "port $name has no usable name"
  }
  if {$bit eq ""} {
    set bit 0
  }
  if {[lsearch -exact $pin_order $base] < 0} {
    error "port $name has no place in the pin order"
  }
  dict lappend groups $base [list $bit $name]
}

set ordered {}
foreach base $pin_order {
  if {![dict exists $groups $base]} {
    error "port $base is in the pin order but not in the design"
  }
  foreach entry [lsort -integer -index 0 [dict get $groups $base]] {
    lappend ordered [lindex $entry 1]
  }
}

# Pitch
# Pins stand on M5 tracks (0.012 um plus a multiple of 0.048 um), spread evenly over the
# edge with 2 um kept free at each corner.
set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set corner [expr {round(2.0 * $dbu)}]
set span [expr {[$die dx] - 2 * $corner}]
set pitch [expr {($span / [llength $ordered] / $track_pitch) * $track_pitch}]
if {$pitch < 2 * $track_pitch} {
  error "[llength $ordered] pins do not fit on the south edge"
}

set start [expr {[$die xMin] + $corner + ($span - ([llength $ordered] - 1) * $pitch) / 2}]
set start [expr {(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]

# Placement
set x $start
foreach name $ordered {
  place_pin -pin_name $name -layer M5 \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr x $pitch
}
