# Bad input for the mask-register check: one mask bit taken from a tie cell, as synthesis
# leaves it when it removes a constant register.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set pin [[$block findInst u_bg_odd/u_macro] findITerm "wmask_in\[40\]"]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] damaged_tie]
set net [odb::dbNet_create $block damaged_mask]
[$tie findITerm H] connect $net
$pin connect $net

write_db $::env(DAMAGE_OUT)
