# Top pins on the south edge

# Fabric signals east of channel 7's samples, west to east, each bus LSB first
set fabric_order {
  smp_valid
  m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tready
  hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp
  hclk hresetn
  scan_en test_mode scan_in scan_out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round(0.48 * $dbu)}]

# Pins are placed in database units on M5 tracks (0.012 um plus a multiple of 0.048 um).
proc ::top_pin {name x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {double([[[ord::get_db_block] getDieArea] yMin]) / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

proc ::on_track {x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr {round(0.012 * $dbu)}]
  set step [expr {round(0.048 * $dbu)}]
  return [expr {(($x - $offset + $step / 2) / $step) * $step + $offset}]
}

# Sample lanes
# Each channel's twenty sample pins lie straight under the partition's own sample pins,
# channel 0 in the west.
set placed [dict create]
set last_sample 0
for {set channel 0} {$channel < 8} {incr channel} {
  set inst [$block findInst u_channel$channel]
  for {set bit 0} {$bit < 20} {incr bit} {
    set mterm [[$inst getMaster] findMTerm "smp_data\[$bit\]"]
    set box [$mterm getBBox]
    set x [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
    set name "smp_data\[[expr {20 * $channel + $bit}]\]"
    ::top_pin $name $x
    dict set placed $name 1
    set last_sample [expr {max($last_sample, $x)}]
  }
}

# Clock and reset between channels 3 and 4
set west [$block findInst u_channel3]
set east [$block findInst u_channel4]
set middle [expr {([lindex [$west getLocation] 0] + [[$west getMaster] getWidth] + [lindex [$east getLocation] 0]) / 2}]
::top_pin clk_core [::on_track [expr {$middle - $pitch / 2}]]
::top_pin rst_core_n [::on_track [expr {$middle + $pitch / 2}]]
dict set placed clk_core 1
dict set placed rst_core_n 1

# Fabric
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [dict exists $placed $name]} {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {[lsearch -exact $fabric_order $base] < 0} {
    error "port $name has no place on the south edge"
  }
  dict lappend groups $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

set x [::on_track [expr {$last_sample + 2 * $pitch}]]
foreach base $fabric_order {
  if {![dict exists $groups $base]} {
    error "port $base is in the pin order but not in the design"
  }
  foreach entry [lsort -integer -index 0 [dict get $groups $base]] {
    ::top_pin [lindex $entry 1] $x
    incr x $pitch
  }
}
if {$x > [$die xMax] - round(2.0 * $dbu)} {
  error "the fabric pins run past the east corner"
}
