# Damaged copy of the placed top for the partition row rule

# Partition 3 moves 4 um east, which widens the channel west of it to about 14 um and
# puts the rows of the channel east of it inside its halo.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set partition [$block findInst u_channel3]
set location [$partition getLocation]
set shift [expr {4 * [$block getDbUnitsPerMicron]}]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
$partition setPlacementStatus FIRM

write_db $::env(DAMAGE_OUT)
