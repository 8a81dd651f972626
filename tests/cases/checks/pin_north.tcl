# Moves the slice's miss_idle pin from the south edge to the middle of the north edge
read_db $::env(EDIT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set x [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name miss_idle -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
write_db $::env(EDIT_RESULT)
