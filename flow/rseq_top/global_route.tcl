# Top global route
# The platform's step stops when its incremental route after power recovery
# still finds overflow, even when the first route was allowed to end with
# some. The top's global route may end with overflow (route.mk), so the step
# is written out here: pin access, global route, setup and hold repair on
# its wires, guides.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Setup and hold repair on the global route's wires
# Setup fell from -79.3 ps at the tree (cts-15) to -111.1 ps on grt-11's
# wires and to -156.9 ps after detailed routing (drt-6), so setup is
# repaired here as well, ahead of hold. The clock tree's buffers and gates
# stay where they are, so that the tree that the port step balanced keeps
# its shape. Flops are left free, because the repair resizes some of them
# and a locked flop that grew cannot be legalized (grt-12's first run
# stopped on 23 overlaps).
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
proc lock_cells { block clock_only } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set keep [expr { !$clock_only }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        set keep 1
      }
    }
    if { $keep } {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_cells { block } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

lock_cells $block 1

# Slew and load on the global route's wires
# No step after placement repaired slew, and drt-7's sign-off found 842 data
# pins over the limit at SS, on nets that placement's repeaters drive along
# the spine. The margin covers the routed wires' load over this estimate.
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_worst_slack -max
repair_timing_helper -setup -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
check_placement -verbose
unlock_cells $block
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb

# Hold repair with only new and resized cells moving
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
lock_cells $block 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
unlock_cells $block

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
