# Partition row of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Eight unrotated partitions stand in one row along the north core edge, channel 0 in the
# west, with plain channels of 10.152 um between them. Their origins must lie on multiples
# of 0.432 um, so that their M5 pins meet the top's M5 tracks.
set first [expr {round(4.752 * $dbu)}]
set gap [expr {round(10.152 * $dbu)}]
set site [expr {round(0.432 * $dbu)}]

set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpt_channel"} {
    if {![regexp {^u_channel(\d)$} [$inst getName] -> channel]} {
      error "partition [$inst getName] has no place in the row"
    }
    dict set partitions $channel $inst
  }
}
if {[dict size $partitions] != 8} {
  error "expected eight partitions, found [dict size $partitions]"
}
set pitch [expr {[[[dict get $partitions 0] getMaster] getWidth] + $gap}]
if {$pitch % $site != 0} {
  error "partition pitch [expr {double($pitch) / $dbu}] um is off the 0.432 um grid"
}

for {set channel 0} {$channel < 8} {incr channel} {
  set inst [dict get $partitions $channel]
  set x [expr {$first + $channel * $pitch}]
  set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# The channels and the east end of the partition row carry no logic, so the rows there
# are removed and all top logic goes to the spine, with no taps or rails beside the
# partitions.
set band [[dict get $partitions 0] getBBox]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > [$band yMin]} {
    odb::dbRow_destroy $row
  }
}
