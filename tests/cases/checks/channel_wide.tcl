# Moves the last slice 4 um to the east, which widens the channel beside it to about 12 um
read_db $::env(EDIT_ODB)
set block [ord::get_db_block]

set inst [$block findInst u_slice3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr { $x + [ord::microns_to_dbu 4.0] }] $y
write_db $::env(EDIT_RESULT)
