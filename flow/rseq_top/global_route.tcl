# Top global route
# The platform's step stops when its incremental route after power recovery
# still finds overflow, even when the first route was allowed to end with
# some. The top's global route ends with overflow on purpose (route.mk), so
# the step is written out here: pin access, global route, hold repair on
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

# Hold repair on the global route's wires
# Hold met the tree step's margin at the tree and missed by about 60 ps on
# the global route's wires (grt-5, grt-6). Setup repair still waits on the
# RTL (cts.mk), so hold alone is repaired here, with only new and resized
# cells moving.
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
