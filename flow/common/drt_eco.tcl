# Routed-database ECO: the level's own edits (ECO_EDIT_SCRIPT), slew and
# hold repair on the global route's wires, a reroute of the nets that these
# changed and of those that detailed routing left in violation, then
# threshold swaps on extracted parasitics. Each part runs
# only when its settings are given. The router's database (5_2_route_drt.odb)
# and its violation report are kept; the result is written as 5_2_route.odb
# for the fill step.
# A level may run the ECO twice: ECO_INPUT_DB names the database to start
# from (default the router's), ECO_DRC_REPORT its violation report (default
# the router's, 5_route_drc_drt.rpt) and ECO_OUTPUT_DB the result (default
# 5_2_route.odb), all in the level's results and reports folders.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input_db 5_2_route_drt.odb
if { [env_var_exists_and_non_empty ECO_INPUT_DB] } {
  set eco_input_db $::env(ECO_INPUT_DB)
}
set eco_drc_report $::env(REPORTS_DIR)/5_route_drc_drt.rpt
if { [env_var_exists_and_non_empty ECO_DRC_REPORT] } {
  set eco_drc_report $::env(REPORTS_DIR)/$::env(ECO_DRC_REPORT)
}
set eco_output_db $::env(RESULTS_DIR)/5_2_route.odb
if { [env_var_exists_and_non_empty ECO_OUTPUT_DB] } {
  set eco_output_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_DB)
}
load_design $eco_input_db 5_1_grt.sdc

set block [ord::get_db_block]
set changed [dict create]

# Slew and hold repair on the global route's wires
# ECO_SLEW_MARGIN (percent) empty skips the slew repair, ECO_HOLD_MARGIN (ps)
# empty the hold repair. Cells already placed are locked through
# legalization, so only new buffers move; a resized cell keeps its place.
set eco_slew [env_var_exists_and_non_empty ECO_SLEW_MARGIN]
set eco_hold [env_var_exists_and_non_empty ECO_HOLD_MARGIN]
set eco_edit [env_var_exists_and_non_empty ECO_EDIT_SCRIPT]
if { $eco_slew || $eco_hold || $eco_edit } {
  global_route -start_incremental
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -min
  report_tns -min

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }

  # Edits of the level's own (ECO_EDIT_SCRIPT), on the extraction of the
  # router's database (eco_extract.tcl). The script lists in
  # ::eco_edit_nets the nets whose pins it changed without moving or
  # resizing a cell, which the comparison below does not see.
  set ::eco_edit_nets {}
  if { [env_var_exists_and_non_empty ECO_EDIT_SCRIPT] } {
    source $::env(ECO_EDIT_SCRIPT)
  }

  # The extracted wires of a routed database give some long nets more slew
  # than the global route's estimate that the earlier repairs saw, so the
  # slew repair here works to a margin under the limit.
  if { $eco_slew } {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  }
  if { $eco_hold } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  # A cell that the repair resized may no longer fit its place, so it is
  # unlocked and legalization can move it off its neighbours: the top's
  # slew repair on drt-9 resized 16 cells, 8 of which then overlapped a
  # locked neighbour (DPL-0033).
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
         && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose

  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach name $::eco_edit_nets {
    if { [$block findNet $name] ne "NULL" } {
      dict set changed $name 1
    }
  }
  report_worst_slack -min
  report_tns -min
  utl::info FLW 966 "repair on the global route's wires changed [dict size $changed] nets"
}

# Violations, the nets named in a router's violation report and the
# violations' boxes (um)
proc eco_report_nets { report } {
  if { ![file exists $report] } {
    utl::error FLW 960 "no violation report of the detailed route at $report"
  }
  set violations 0
  set named [dict create]
  set boxes {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    set text [string trim $line]
    if { [string match "violation type:*" $text] } {
      incr violations
    } elseif { [regexp {^srcs:(.*)$} $text -> sources] } {
      foreach item $sources {
        if { [string match "net:*" $item] } {
          dict set named [string range $item 4 end] 1
        }
      }
    } elseif { [regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text \
                  -> x1 y1 x2 y2] } {
      lappend boxes [list $x1 $y1 $x2 $y2]
    } elseif { $text ne "" && ![string match "comment:*" $text] } {
      utl::error FLW 961 "unexpected line in $report: $text"
    }
  }
  close $source
  if { [llength $boxes] != $violations } {
    utl::error FLW 963 "$report: [llength $boxes] boxes read for $violations violations"
  }
  return [list $violations [dict keys $named] $boxes]
}

# Signal nets of the cells that lie within reach (um) of any of the boxes.
# Clock nets are left out, so that the reroute keeps the tree's wires.
proc eco_nets_near { boxes reach } {
  set block [ord::get_db_block]
  set grown {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend grown [list [ord::microns_to_dbu [expr { $x1 - $reach }]] \
      [ord::microns_to_dbu [expr { $y1 - $reach }]] [ord::microns_to_dbu [expr { $x2 + $reach }]] \
      [ord::microns_to_dbu [expr { $y2 + $reach }]]]
  }
  set names [dict create]
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    foreach box $grown {
      lassign $box gx1 gy1 gx2 gy2
      if { [$ibox xMax] >= $gx1 && [$ibox xMin] <= $gx2 && [$ibox yMax] >= $gy1 && [$ibox yMin] <= $gy2 } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $names]
}

# Rip-up: supply nets keep their wiring; every other net named loses its
# wires. Returns the number of nets ripped up.
proc eco_rip_up { names } {
  set block [ord::get_db_block]
  set ripped 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      # The report drops the escapes that the database keeps on a bus
      # bit's brackets
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 962 "net $name of the violation report is not in the database"
    }
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    # A net that a repair split has lost its wire already (slice drt-21: the
    # slew repair's three buffers left five nets without wires, none of them
    # counted, so no reroute ran), and it is routed again all the same.
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr ripped
    } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr ripped
    }
  }
  return $ripped
}

# Detailed route of the ripped-up nets. A reroute on a routed database can
# stop with DRT-1231, a pin without an access point, on a net that it was
# not given: drt-14's stopped twice so on the scan-enable pin of one
# miss-table flop, with no new cell beside it. The nets of such pins are
# added to ECO_ACCESS_NETS, a file of net names, and the run stops with
# FLW-0976; the flow then runs the ECO again from the router's database,
# and that run rips those nets up with the others. (A second route in the
# same session, after the first had stopped, carried the stopped route's
# state: drt-15's first ECO ended on 67 violations that five passes and
# two reroutes left as they were.) Any other error stops the run as it is.
proc eco_detailed_route { end_iteration } {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter $end_iteration \
      -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if { ![string match "*DRT-1231*" $message] || [llength $pins] == 0
       || ![env_var_exists_and_non_empty ECO_ACCESS_NETS] } {
    error $message
  }
  set nets {}
  foreach {match pin} $pins {
    set slash [string last "/" $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      # The message keeps the escapes on a bus bit's brackets
      set inst [$block findInst [string map {\\[ [ \\] ]} $inst_name]]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 974 "instance of pin $pin (DRT-1231) is not in the database"
    }
    set iterm [$inst findITerm $term_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 975 "pin $pin (DRT-1231) has no net"
    }
    lappend nets [[$iterm getNet] getName]
  }
  set file [open $::env(ECO_ACCESS_NETS) a]
  foreach net [lsort -unique $nets] {
    puts $file $net
  }
  close $file
  utl::error FLW 976 "route stopped on [expr {[llength $pins] / 2}] pins without an access point;\
    nets [join [lsort -unique $nets] {, }] added to $::env(ECO_ACCESS_NETS) for the next run"
}

# Nets of pins that an earlier run found without an access point
proc eco_access_nets {} {
  if { ![env_var_exists_and_non_empty ECO_ACCESS_NETS] || ![file exists $::env(ECO_ACCESS_NETS)] } {
    return {}
  }
  set file [open $::env(ECO_ACCESS_NETS)]
  set nets [split [string trim [read $file]] "\n"]
  close $file
  if { [llength $nets] } {
    utl::info FLW 969 "[llength $nets] nets of pins that an earlier run found without an access point: [join $nets {, }]"
  }
  return $nets
}

if { [env_var_exists_and_non_empty ECO_DRT_END_ITERATION] } {
  # Nets named in the router's report, and those that the repair changed,
  # are routed again, along new guides where the repair changed them.
  lassign [eco_report_nets $eco_drc_report] violations named
  set ripped [eco_rip_up [concat $named [dict keys $changed] [eco_access_nets]]]
  utl::info FLW 964 "$violations violations in the detailed route, $ripped nets ripped up"

  if { $eco_slew || $eco_hold || $eco_edit } {
    global_route -end_incremental
  }
  # Global route may reach above the detailed route's layers (the top's
  # grt_pre.tcl), so the layers are set again once it is done.
  set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
  if { [env_var_exists_and_non_empty MIN_CLK_ROUTING_LAYER] } {
    lappend layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set_routing_layers {*}$layers
  if { $ripped > 0 } {
    eco_detailed_route $::env(ECO_DRT_END_ITERATION)
  }

  # Further rounds while the reroute leaves violations: the nets that it
  # names are ripped up and routed again (ECO_REROUTE_ROUNDS, default none),
  # with up to ECO_REROUTE_END_ITERATION passes (default as the first
  # reroute). On drt-11 the reroute left one spacing violation between a
  # wire and a supply via, which the same five passes left again each time;
  # the router's later passes (stubborn tiles) work on what is left.
  # With ECO_REROUTE_REACH (um) a round also rips up the signal nets of the
  # cells within that reach of each violation, so that the router can move
  # the neighbours as well (slice eco.mk).
  set reach 0
  if { [env_var_exists_and_non_empty ECO_REROUTE_REACH] } {
    set reach $::env(ECO_REROUTE_REACH)
  }
  set rounds 0
  if { [env_var_exists_and_non_empty ECO_REROUTE_ROUNDS] } {
    set rounds $::env(ECO_REROUTE_ROUNDS)
  }
  set round_end $::env(ECO_DRT_END_ITERATION)
  if { [env_var_exists_and_non_empty ECO_REROUTE_END_ITERATION] } {
    set round_end $::env(ECO_REROUTE_END_ITERATION)
  }
  for { set round 1 } { $round <= $rounds && $ripped > 0 } { incr round } {
    lassign [eco_report_nets $::env(REPORTS_DIR)/5_route_drc.rpt] violations named boxes
    if { $violations == 0 } {
      break
    }
    if { $reach > 0 } {
      lappend named {*}[eco_nets_near $boxes $reach]
    }
    set ripped [eco_rip_up $named]
    utl::info FLW 968 "reroute round $round: $violations violations left, $ripped nets ripped up"
    if { $ripped > 0 } {
      eco_detailed_route $round_end
    }
  }
} elseif { [dict size $changed] > 0 } {
  utl::error FLW 967 "repair changed [dict size $changed] nets, but no reroute is set"
}

if { ![design_is_routed] } {
  utl::error FLW 965 "nets left unrouted after the reroute"
}

# Threshold swaps, which write the result themselves
if { [env_var_exists_and_non_empty ECO_VT_SETUP_MARGIN] } {
  source $::env(ECO_VT_SCRIPT)
} else {
  orfs_write_db $eco_output_db
}
