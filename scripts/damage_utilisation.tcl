# Damaged copy of a level's floorplan for the utilisation rule

# A seventh register file is placed in the partition's core, which raises the starting
# utilisation by about 3 points.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeregfile_128x64]
set extra [odb::dbInst_create $block $master extra_macro]
set core [$block getCoreArea]
$extra setLocation [$core xMin] [$core yMin]
$extra setPlacementStatus FIRM

write_db $::env(DAMAGE_OUT)
