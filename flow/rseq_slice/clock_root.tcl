# Root clock gates right behind the core_clk pin
# gate_en has 250 ps from the root gate's clock pin, and the gate's enable
# path must not cross the slice, so the gates are fixed in the second row
# above the pin before placement starts.
set block [ord::get_db_block]
set root_gates [get_cells -filter "ref_name =~ ICG*" \
  [get_fanout -from [get_ports gate_en] -endpoints_only -only_cells]]
if { [llength $root_gates] == 0 } {
  utl::error FLW 911 "gate_en reaches no clock gate"
}

set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr { ([$clock_pin xMin] + [$clock_pin xMax]) / 2 }]
set core [$block getCoreArea]
set row_y [expr { [$core yMin] + [[[lindex [$block getRows] 0] getSite] getHeight] }]
foreach candidate [$block getRows] {
  if { [[$candidate getBBox] yMin] == $row_y } {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_x [[$row getBBox] xMin]

# Occupied stretches of that row (taps and endcaps)
set taken {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < $row_y + $row_height && [$box yMax] > $row_y } {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

set next_x $pin_x
foreach root_gate $root_gates {
  set gate_name [get_full_name $root_gate]
  set gate [$block findInst $gate_name]
  set width [[$gate getMaster] getWidth]
  set x [expr { $row_x + (($next_x - $row_x) / $site_width) * $site_width }]
  set step 0
  while { 1 } {
    set free 1
    foreach stretch $taken {
      lassign $stretch low high
      if { $x < $high && $x + $width > $low } {
        set free 0
        break
      }
    }
    if { $free } {
      break
    }
    incr step
    set x [expr { $x + ($step % 2 ? 1 : -1) * $step * $site_width }]
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x $row_y
  $gate setPlacementStatus FIRM
  lappend taken [list $x [expr { $x + $width }]]
  set next_x [expr { $x + $width }]
  utl::info FLW 912 "Root clock gate $gate_name at ([expr { $x / 1000.0 }], [expr { $row_y / 1000.0 }])"
}

# Room at the tag SRAM's south-west corner
# The clock trunks from the root gates, the tag array's pins on its west edge
# and the east ways' traffic under the tag SRAM all turn at that corner. The
# second routed slice (drt-8) ended its five router passes with all of its
# 70 violations there (x 90 to 110 um, y 10 to 20 um), so the upper part of
# the strip beside the corner gets a placement blockage. It is a partial one
# (40%), but the placers keep the whole box free of cells, as the slice of
# this outline's first placement showed.
set tag_ram {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match -nocase "*tag*" [$inst getName]] } {
    lappend tag_ram $inst
  }
}
if { [llength $tag_ram] != 1 } {
  utl::error FLW 913 "expected one tag SRAM, found [llength $tag_ram]"
}
set tag_box [[lindex $tag_ram 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
# On whole rows and sites: a row that the blockage cuts in part leaves its
# endcap and tap outside the legal sites (DPL-0033).
set core_x [$core xMin]
set core_y [$core yMin]
set corner_x1 [expr { [$tag_box xMin] - $halo }]
set corner_x1 [expr { $core_x + (($corner_x1 - $core_x) / $site_width) * $site_width }]
set corner_x0 [expr { $corner_x1 - (round(8.0 * $dbu) / $site_width) * $site_width }]
set corner_y1 [expr { $core_y + (([$tag_box yMin] - $halo - $core_y) / $row_height) * $row_height }]
set corner_y0 [expr { $core_y + (round(8.0 * $dbu) / $row_height) * $row_height }]
set corner [odb::dbBlockage_create $block $corner_x0 $corner_y0 $corner_x1 $corner_y1]
$corner setMaxDensity 40
utl::info FLW 914 "Placement held to 40% in ([expr { $corner_x0 / double($dbu) }], [expr { $corner_y0 / double($dbu) }]) to ([expr { $corner_x1 / double($dbu) }], [expr { $corner_y1 / double($dbu) }])"
