# Threshold swaps on extracted parasitics, sourced by drt_eco.tcl
# The last setup and hold misses after routing show only with extracted
# wires. A cell's LVT, RVT and SLVT flavours share one footprint and pin
# layout, so swapping flavours on the failing paths needs no new routing.
# Extraction rewrites every wire of the database it runs on, and drops the
# router's patches (drt-8: 74,325 patch rectangles gone, thousands of
# spacing and enclosure errors in the sign-off), so the swaps are chosen on
# an extracted copy and applied to the database as it was before extraction.

set vt_order {R L SL}
set vt_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
# The kit's Liberty times are in ps, so the margins are too.
set vt_setup_margin $::env(ECO_VT_SETUP_MARGIN)
set vt_hold_margin $::env(ECO_VT_HOLD_MARGIN)

proc vt_flavour {master step} {
  global vt_order
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $flavour] + $step}]
  if { $index < 0 || $index >= [llength $vt_order] } {
    return ""
  }
  set name $base[lindex $vt_order $index]
  if { [get_lib_cells -quiet */$name] eq "" } {
    return ""
  }
  return $name
}

# Data-path cells of a path, from the launching register up to the cell
# of the endpoint, which is left alone since a clock gate can end a path
proc vt_path_cells {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set started 0
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if { $name eq $start } {
      set started 1
    }
    if { !$started || $name eq $end || [get_property $pin is_port] } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [lsearch -exact $cells $cell] < 0 } {
      lappend cells $cell
    }
  }
  return $cells
}

# Cells of each endpoint's worst path under the margin, read before any
# swap, since a swap stales the paths
proc vt_failing {delay margin} {
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend failing [vt_path_cells $path]
  }
  return $failing
}

proc vt_swap {cell master} {
  global vt_swaps
  puts "swap $cell [get_property [get_cells $cell] ref_name] -> $master"
  replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
  dict set vt_swaps [[sta::sta_to_db_inst [get_cells $cell]] getName] $master
}

# A swap leaves the timer's view of the cell's nets stale (a session showed
# -1139 ps that a fresh extraction of the written database did not), and
# the footprint and wires are unchanged, so the extraction is read again.
proc vt_read_parasitics {} {
  global vt_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $vt_spef
  }
}

# Worst slack at a cell's outputs, slack_max for setup or slack_min for hold
proc vt_cell_slack {cell property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set slack [get_property $pin $property]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Swapped cells whose own slack fell under the margin go back to the
# master they had; returns how many
proc vt_take_back {trial property margin} {
  set undone 0
  dict for {cell master} $trial {
    if { [vt_cell_slack $cell $property] < $margin } {
      vt_swap $cell $master
      incr undone
    }
  }
  if { $undone > 0 } {
    vt_read_parasitics
  }
  return $undone
}

# Extraction, one SPEF read for each corner as in the final report
set vt_swaps [dict create]
set vt_base $::env(RESULTS_DIR)/5_2_route_vt_base.odb
write_db $vt_base
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $vt_spef
vt_read_parasitics
# ECO_VT_SDC, where given, is read again against the tree as it now is, as
# sign-off reads it: its port budgets count from the mean register arrival,
# which the ECO's clock edits move.
if { [env_var_exists_and_non_empty ECO_VT_SDC] } {
  set ::clock_tree_built 1
  source $::env(ECO_VT_SDC)
  set_false_path -from [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Setup
# The first rounds only take RVT cells to LVT, later ones LVT to SLVT too.
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set failing [vt_failing max $vt_setup_margin]
  if { [llength $failing] == 0 } {
    break
  }
  set cells [concat {*}$failing]
  set changed 0
  foreach cell [lsort -unique $cells] {
    set faster [vt_flavour [get_property [get_cells $cell] ref_name] 1]
    if { $faster eq "" || ($round <= 2 && ![string match *_L $faster]) } {
      continue
    }
    vt_swap $cell $faster
    incr changed
  }
  vt_read_parasitics
  utl::info FLW 970 "setup round $round: [llength $failing] endpoints under the margin, $changed cells swapped"
  incr swapped $changed
  if { $changed == 0 && $round > 2 } {
    break
  }
}

# Hold
# In each round the cell nearest each failing endpoint that has a slower
# flavour and has not been tried goes one flavour slower, all at once. After
# one read of the extraction, a swapped cell whose own setup slack fell under
# the margin goes back. One read per step: with a read after every single
# swap, the routed slice of this outline (about 100 hold endpoints under the
# margin after the setup swaps) took over two minutes a swap.
set vt_tried [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set failing [vt_failing min $vt_hold_margin]
  if { [llength $failing] == 0 } {
    break
  }
  set trial [dict create]
  foreach path_cells $failing {
    foreach cell [lreverse $path_cells] {
      if { [dict exists $vt_tried $cell] || [dict exists $trial $cell] } {
        continue
      }
      set master [get_property [get_cells $cell] ref_name]
      set slower [vt_flavour $master -1]
      if { $slower eq "" } {
        continue
      }
      dict set trial $cell $master
      vt_swap $cell $slower
      break
    }
  }
  if { [dict size $trial] == 0 } {
    utl::info FLW 971 "hold round $round: [llength $failing] endpoints under the margin, no cell left to swap"
    break
  }
  vt_read_parasitics
  foreach cell [dict keys $trial] {
    dict set vt_tried $cell 1
  }
  set undone [vt_take_back $trial slack_max $vt_setup_margin]
  set changed [expr { [dict size $trial] - $undone }]
  utl::info FLW 971 "hold round $round: [llength $failing] endpoints under the margin, [dict size $trial] cells swapped, $undone of them back"
  incr swapped $changed
  if { $changed == 0 } {
    break
  }
}

# Slew
# The slew repair before the reroute works on the global route's wires. On
# drt-25 the sign-off's extraction read 9 data pins at 320.7 to 337.8 ps
# against the cells' 320 ps limit, at SS and FF, on nets that that repair
# had left alone: place7604 (BUFx3, LVT) into one pin 338 ps, and
# place8184 (BUFx6f, SLVT) into 19 pins 322 ps. Where ECO_VT_SLEW_LIMIT (ps,
# SS) is given, the driver of each signal net with a pin over it on the
# extraction goes one flavour faster, up to twice, which needs no new
# routing either. A swapped cell whose own hold slack falls under the hold
# margin goes back.
proc vt_slew_drivers {limit} {
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $limit } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if { [lsearch -exact $drivers $cell] < 0 } {
        lappend drivers $cell
      }
    }
  }
  return $drivers
}

if { [env_var_exists_and_non_empty ECO_VT_SLEW_LIMIT] } {
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [vt_slew_drivers $::env(ECO_VT_SLEW_LIMIT)]
    set trial [dict create]
    foreach cell $drivers {
      set master [get_property [get_cells $cell] ref_name]
      set faster [vt_flavour $master 1]
      if { $faster ne "" } {
        dict set trial $cell $master
        vt_swap $cell $faster
      }
    }
    if { [dict size $trial] == 0 } {
      utl::info FLW 998 "slew round $round: [llength $drivers] drivers over $::env(ECO_VT_SLEW_LIMIT) ps, none with a faster flavour"
      break
    }
    vt_read_parasitics
    set undone [vt_take_back $trial slack_min $vt_hold_margin]
    utl::info FLW 998 "slew round $round: [llength $drivers] drivers over $::env(ECO_VT_SLEW_LIMIT) ps, [dict size $trial] swapped, $undone of them back"
    incr swapped [expr { [dict size $trial] - $undone }]
  }
  set drivers [vt_slew_drivers $::env(ECO_VT_SLEW_LIMIT)]
  utl::info FLW 999 "after the slew swaps, [llength $drivers] drivers have a pin over $::env(ECO_VT_SLEW_LIMIT) ps"
}

utl::info FLW 972 "$swapped threshold swaps"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
report_tns -max
report_tns -min
file delete $vt_spef

# The swaps on the database as it was before extraction
set clean [odb::dbDatabase_create]
odb::read_db $clean $vt_base
set clean_block [[$clean getChip] getBlock]
dict for {name master} $vt_swaps {
  set inst [$clean_block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 973 "swapped cell $name is not in the database before extraction"
  }
  if { [[$inst getMaster] getName] ne $master } {
    $inst swapMaster [$clean findMaster $master]
  }
}
odb::write_db $clean $eco_output_db
file delete $vt_base
