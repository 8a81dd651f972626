# Gives one of the slice's signal nets a wire segment on M7
read_db $::env(EDIT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [[lindex [$block getBTerms] 0] getNet]
if { [$net getSigType] in {POWER GROUND} } {
  set net [$block findNet miss_idle]
}

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 10000 20000
$encoder end
write_db $::env(EDIT_RESULT)
