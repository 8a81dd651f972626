# Spine units in regions of their own, laid out by data flow
# Every spine cell is given to a unit: the port registers and the staging of
# each slice to that slice's band, flops by their names, and every other cell
# by the unit that its nets weigh most. Global placement then keeps each unit
# in its own stretch of the spine. The regions end with global placement
# (region_release.tcl).
source [file join [file dirname [info script]] launch_hold.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows_top 0
set rows_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_top [expr {max($rows_top, [$box yMax])}]
  set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Units by instance name
# The core reset synchronizer drives every unit's reset and stands beside
# core_rst_n on the centre line. Left free, it went to x = 877 um on place-38.
set units {
  u_early_headers early_headers u_ingress centre u_dispatch centre u_merge centre u_inflight centre
  u_core_reset centre u_fetch fetch u_victims victims u_csr_bridge registers u_csr_regs registers
  u_reg_reset registers
}
array unset unit
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rseq_slice"} {
    regexp {u_slice(\d+)} [$inst getName] -> index
    set unit($inst) port$index
    lappend slices $inst
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    continue
  }
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $units $prefix]} {
    set unit($inst) [dict get $units $prefix]
  }
}

# Port registers
# A slice input is driven by a flop through its inverter (the scan flops
# have QN only), and a slice output goes straight to a flop's D.
foreach slice $slices {
  set port $unit($slice)
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 4} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          break
        }
        if {[$master isSequential]} {
          if {[info exists unit($inst)]} {
            set unit($inst) $port
          }
          break
        }
        if {![regexp {^(INV|BUF|HB)} [$master getName]]} {
          break
        }
        set unit($inst) $port
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    } else {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [$master isSequential] && [info exists unit($inst)]
            && [[$other getMTerm] getName] eq "D"} {
          set unit($inst) $port
        }
      }
    }
  }
}

# Staging of one slice
# A flop whose logic cone, forward to the next flops or backward to the
# previous ones, meets the port registers or pins of one slice alone belongs
# under that slice: fill staging and replay state feed one slice's inputs,
# eviction staging takes one slice's outputs. Cones over 400 cells, and nets
# of more than 32 pins (resets, enables), count as shared.
proc cone_slice {flop direction} {
  upvar 1 unit unit
  set seen [dict create $flop 1]
  set queue {}
  foreach iterm [$flop getITerms] {
    if {$direction eq "forward" ? [$iterm isOutputSignal] : ([$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D")} {
      lappend queue [$iterm getNet]
    }
  }
  set found ""
  set visited 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getITermCount] > 32 || [llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        if {$direction eq "forward" && [$master isSequential] && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        if {![info exists unit($inst)] || ![string match port* $unit($inst)]} {
          return ""
        }
        if {$found ne "" && $found ne $unit($inst)} {
          return ""
        }
        set found $unit($inst)
        continue
      }
      if {[incr visited] > 400} {
        return ""
      }
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $found
}

array unset staged
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists unit($inst)] || [string match port* $unit($inst)] || [$master isBlock]
      || ![$master isSequential] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set port [cone_slice $inst forward]
  if {$port eq ""} {
    set port [cone_slice $inst backward]
  }
  if {$port ne ""} {
    set staged($inst) $port
  }
}
foreach inst [array names staged] {
  set unit($inst) $staged($inst)
}
utl::info FLW 984 "[array size staged] flops staged under their slice"

# Other cells by their nets
# Each net of degree d adds 1/(d-1) to every neighbour's unit, and cells are
# visited outward from the named ones until the labels settle. Port labels
# do not spread, so the port bands hold only what was given to them above.
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists unit($inst)] || [$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
      || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    continue
  }
  lappend free $inst
  set neighbours($inst) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [$iterm getInst]
  }
  set degree [llength $members]
  if {$degree < 2 || $degree > 64} {
    continue
  }
  set weight [expr {1.0 / ($degree - 1)}]
  foreach inst $members {
    if {![info exists neighbours($inst)]} {
      continue
    }
    foreach other $members {
      if {$other ne $inst} {
        lappend neighbours($inst) $other $weight
      }
    }
  }
}

set frontier {}
foreach inst $free {
  foreach {other weight} $neighbours($inst) {
    if {[info exists unit($other)]} {
      lappend frontier $inst
      break
    }
  }
}
foreach inst $frontier {
  set reached($inst) 1
}
set order {}
while {[llength $frontier] > 0} {
  lappend order {*}$frontier
  set next {}
  foreach inst $frontier {
    foreach {other weight} $neighbours($inst) {
      if {[info exists neighbours($other)] && ![info exists reached($other)]} {
        set reached($other) 1
        lappend next $other
      }
    }
  }
  set frontier $next
}

for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach inst $order {
    array unset votes
    foreach {other weight} $neighbours($inst) {
      if {[info exists unit($other)] && ![string match port* $unit($other)]} {
        set name $unit($other)
        set votes($name) [expr {[info exists votes($name)] ? $votes($name) + $weight : $weight}]
      }
    }
    set best ""
    set most 0.0
    foreach {name total} [array get votes] {
      if {$total > $most} {
        set best $name
        set most $total
      }
    }
    if {$best ne "" && (![info exists unit($inst)] || $unit($inst) ne $best)} {
      set unit($inst) $best
      incr changed
    }
  }
  if {$changed < 20} {
    break
  }
}

# Cells on a register file's nets stay free, so that they can stand in the
# channels between the files, which no region can hold.
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      unset -nocomplain unit([$other getInst])
    }
  }
}

array unset area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists unit($inst)] || [$master isBlock]} {
    continue
  }
  set name $unit($inst)
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area($name) [expr {[info exists area($name)] ? $area($name) + $size : $size}]
}

# Layout
# Every box edge lies on the site and row grid, because the legalizer would
# otherwise leave a cell straddling an off-grid edge. Regions hold their
# cells at 40%, so that global placement reaches its target density inside
# them with room for the repair's buffers. Four rows along the top and the
# bottom edge, and the gaps between regions, stay free for port buffers,
# launch cells and cells of no unit.
set utilization 0.40
set gap [ord::microns_to_dbu 4.0]
set edge [expr {4 * $row_height}]

set origin_x [$core xMin]
proc on_grid {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}
# Length that holds an area at the utilization across a given span, in whole steps
proc extent_for {cell_area utilization span step} {
  set length [expr {$cell_area / ($utilization * [ord::dbu_to_microns $span])}]
  return [expr {int(ceil([ord::microns_to_dbu $length] / double($step))) * $step}]
}

# Port bands along the top of the spine under each slice's pins, as tall as
# their cells need
set band_top [expr {$rows_top - $edge}]
set band_bottom $band_top
set boxes {}
foreach slice $slices {
  set pins_west [[$slice getBBox] xMax]
  set pins_east [[$slice getBBox] xMin]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pins_west [expr {min($pins_west, $x)}]
      set pins_east [expr {max($pins_east, $x)}]
    }
  }
  set margin [ord::microns_to_dbu 8.0]
  set x_min [on_grid [expr {$pins_west - $margin}] $origin_x $site_width]
  set x_max [on_grid [expr {$pins_east + $margin}] $origin_x $site_width]
  set height [extent_for $area($unit($slice)) $utilization [expr {$x_max - $x_min}] $row_height]
  set y_min [expr {$band_top - max($height, 8 * $row_height)}]
  set band_bottom [expr {min($band_bottom, $y_min)}]
  lappend boxes $unit($slice) $x_min $y_min $x_max $band_top
}
set low_bottom [expr {$rows_bottom + $edge}]
set low_top [expr {$band_bottom - $row_height}]
set low_height [expr {$low_top - $low_bottom}]

# Register files of each group
foreach kind {early_headers victims} {
  set files($kind,west) [$core xMax]
  set files($kind,east) [$core xMin]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_128x64 fakeregfile_64x64}} {
    set kind early_headers
  } elseif {$master eq "fakeregfile_32x46"} {
    set kind victims
  } else {
    continue
  }
  set box [$inst getBBox]
  set files($kind,west) [expr {min($files($kind,west), [$box xMin])}]
  set files($kind,east) [expr {max($files($kind,east), [$box xMax])}]
}

# Centre: ingress, dispatch, merge and the in-flight table on the centre
# line between slices 1 and 2, over the header and result pins
set centre [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]
set width [extent_for $area(centre) $utilization $low_height $site_width]
set centre_west [on_grid [expr {$centre - $width / 2}] $origin_x $site_width]
set centre_east [expr {$centre_west + $width}]
lappend boxes centre $centre_west $low_bottom $centre_east $low_top

# Fetch east of the centre, then the victim buffer around its register
# files, both under the AXI crossing
set fetch_west [expr {$centre_east + $gap}]
set fetch_east [expr {$fetch_west + [extent_for $area(fetch) $utilization $low_height $site_width]}]
lappend boxes fetch $fetch_west $low_bottom $fetch_east $low_top
set victims_west [expr {min($fetch_east + $gap, [on_grid [expr {$files(victims,west) - $gap}] $origin_x $site_width])}]
set victims_east [expr {max($victims_west + [extent_for $area(victims) $utilization $low_height $site_width],
  [on_grid [expr {$files(victims,east) + $gap}] $origin_x $site_width])}]
lappend boxes victims $victims_west $low_bottom $victims_east $low_top

# Early-header buffer around its register files, west of the centre. The
# files and the cut rows above them leave little room between them, so the
# logic's own width is added east of the files, toward the centre.
set headers_west [on_grid [expr {$files(early_headers,west) - $gap}] $origin_x $site_width]
set headers_east [expr {[on_grid [expr {$files(early_headers,east) + $gap}] $origin_x $site_width]
  + [extent_for $area(early_headers) $utilization $low_height $site_width]}]
lappend boxes early_headers $headers_west $low_bottom $headers_east $low_top
if {$headers_east + $gap > $centre_west} {
  utl::error FLW 980 "the early-header region reaches x [ord::dbu_to_microns $headers_east] um, past the centre's west edge"
}

# Register block at the east end by its pins
set registers_east [on_grid [expr {[$core xMax] - $gap}] $origin_x $site_width]
set registers_west [expr {$registers_east - [extent_for $area(registers) $utilization $low_height $site_width]}]
lappend boxes registers $registers_west $low_bottom $registers_east $low_top
if {$registers_west < $victims_east + $gap} {
  utl::error FLW 985 "the register region reaches x [ord::dbu_to_microns $registers_west] um, into the victim buffer"
}

# Regions and groups
# Global placement counts every placement blockage in full against each
# region's free area, so the blockage over the slice row is taken off here.
# No rows stand under it, and region_release.tcl puts it back.
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach {name x_min y_min x_max y_max} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group($name) [odb::dbGroup_create $region $name]
}
array unset count
foreach inst [$block getInsts] {
  if {[info exists unit($inst)] && [info exists group($unit($inst))] && ![[$inst getMaster] isBlock]} {
    $group($unit($inst)) addInst $inst
    incr count($unit($inst))
  }
}
foreach {name x_min y_min x_max y_max} $boxes {
  set box_area [expr {[ord::dbu_to_microns [expr {$x_max - $x_min}]] * [ord::dbu_to_microns [expr {$y_max - $y_min}]]}]
  utl::info FLW 981 [format "region %-13s x %6.1f to %6.1f um, y %5.1f to %5.1f um, %5d cells, %6.1f um2, %4.1f%%" \
    $name [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_min] \
    [ord::dbu_to_microns $y_max] $count($name) $area($name) [expr {100.0 * $area($name) / $box_area}]]
}

