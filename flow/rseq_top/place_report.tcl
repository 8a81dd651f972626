# Top after placement: figures for the run record
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_top.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Timing
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  say [format "%-5s setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %8.1f ps, TNS %10.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
say "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_place_top_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_top_paths.txt

# Functional paths
# scan_en and test_mode are held by case analysis in every sign-off mode, but
# the flow times them at the core clock so that shift paths get hold repair.
# Paths are taken from flops, macro clock pins and the other inputs, so that
# the scan enable fanout does not hide the functional endpoints.
set block [ord::get_db_block]
set functional_starts [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend functional_starts $pin
    }
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend functional_starts $port
  }
}
set functional_paths [find_timing_paths -path_delay max -scenes slow -from $functional_starts \
  -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set functional_tns 0.0
foreach path_end $functional_paths {
  set slack [get_property $path_end slack]
  if {$slack < 0} {
    set functional_tns [expr {$functional_tns + $slack}]
  }
}
say [format "slow  functional setup WNS %8.1f ps" [get_property [lindex $functional_paths 0] slack]]
say [format "slow  functional setup TNS %10.1f ps over the worst %d endpoints" $functional_tns \
  [llength $functional_paths]]

set listing [open $::env(REPORTS_DIR)/3_place_top_functional.txt w]
foreach path_end $functional_paths {
  puts $listing [format "%8.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $listing
report_checks -path_delay max -scenes slow -from $functional_starts -group_path_count 10 \
  -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_top_functional_paths.txt

# Utilization: cells, taps and macros over the core, and cells over the spine rows
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
say [format "instances %d, standard cells %.0f um2, macros %.0f um2" [llength [$block getInsts]] $cell_area $macro_area]
say [format "utilization %.1f%% of the core, standard cells %.1f%% of the spine rows" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}]]

# Where each unit's flops stand: x at the 5th percentile, the median and the 95th
array unset flop_x
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [lindex [split [$inst getName] .] 0]
  if {[string match u_* $name] && ![string match *lockup* $name]} {
    lappend flop_x($name) [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  }
}
foreach name [lsort [array names flop_x]] {
  set sorted [lsort -real $flop_x($name)]
  set last [expr {[llength $sorted] - 1}]
  say [format "%-16s %5d flops at x %6.1f / %6.1f / %6.1f um" $name [llength $sorted] \
    [lindex $sorted [expr {int(0.05 * $last)}]] [lindex $sorted [expr {$last / 2}]] \
    [lindex $sorted [expr {int(0.95 * $last)}]]]
}

# Global route over the placed design, a few rounds only: this is an estimate
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_top_congestion.rpt

# Demand across the spine between slices 1 and 2: nets whose route guides
# cross the cut line, against the tracks of each horizontal layer there
set slice1 [[$block findInst u_slice1] getBBox]
set slice2 [[$block findInst u_slice2] getBBox]
set cut [expr {([$slice1 xMax] + [$slice2 xMin]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$slice1 yMin]
foreach layer {M2 M3 M4 M5 M6 M7} { set demand($layer) 0 }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top
        && [lsearch -exact $seen $layer] < 0} {
      lappend seen $layer
      incr demand($layer)
    }
  }
}
set tech [ord::get_db_tech]
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y > $spine_bottom && $y < $spine_top} { incr tracks }
  }
  say [format "cut between slices 1 and 2, %s: %d nets on %d tracks (%.0f%%)" $layer \
    $demand($layer) $tracks [expr {100.0 * $demand($layer) / $tracks}]]
}

# Distance from each slice's clock pin to the flops that launch its gate_en
source [file join [file dirname [info script]] launch_cells.tcl]
foreach slice [lsort [get_cells -filter "ref_name == rseq_slice" *]] {
  set inst [$block findInst [get_full_name $slice]]
  lassign [[$inst findITerm core_clk] getAvgXY] found clock_x clock_y
  foreach source [launch_cone $inst gate_en] {
    if {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      continue
    }
    lassign [$source getLocation] x y
    say [format "%s gate_en from %s, %.1f um from the clock pin" [get_full_name $slice] [$source getName] \
      [ord::dbu_to_microns [expr {abs($x - $clock_x) + abs($y - $clock_y)}]]]
  }
}

close $report
