# Regions end with global placement
# Each unit now stands in its own stretch of the spine. The resizer's
# buffers belong to no unit, and with the regions still in place detailed
# placement failed its region check (DPL-0033 on place-20), so the regions go
# before the resizer and legalization only moves cells near where they stand.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set name [$group getName]
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  set total 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    incr total
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr inside
    }
  }
  utl::info FLW 983 [format "region %-13s %5d of %5d cells inside after global placement" $name $inside $total]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Blockage over the slice row, as the floorplan made it
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $::env(TOP_SPINE_TOP)] [$core xMax] [$core yMax]

# Launch cells under their pins
source [file join [file dirname [info script]] gate_launch.tcl]
