# Damaged copy of a placed partition for the floorplan check

# One register file turns R0 in the west column, one report pin moves to the north edge
# and one scan chain opens. The floorplan check must fail on macro_orientation, pin_side
# and scan_chains.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# Macro orientation
set macro [$block findInst u_acc0_even/u_macro]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location
$macro setPlacementStatus FIRM

# Pin side
set pin [lindex [[$block findBTerm rpt_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - 192}] [expr {$x + 24}] $top

# Scan chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(DAMAGE_OUT)
