# Slice global route
# The platform's step, written out so that its incremental routes after
# each repair may end with overflow and run only a few rounds of their own.
# Without -congestion_iterations an incremental route runs the default 50
# rounds over every tile left over by the first route: on grt-15 (86 tiles
# over in the channel below the tag SRAM) the one after the slew repair ran
# 83 minutes in maze routing without ending. The first route keeps its 30
# rounds (route.mk), and the detailed router resolves what is left, as it
# does on the top. Steps: pin access, global route, slew and load repair,
# setup and hold repair on the global route's wires, antenna repair, guides.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Rounds of each incremental route after a repair; the incremental route
# moves only the nets that the repair changed.
set incremental_args [list -congestion_iterations $::env(SLICE_GRT_INCREMENTAL_ROUNDS) \
  -allow_congestion -verbose]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# Slew and load repair (margins in grt_pre.tcl)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup and hold repair (margins in grt_pre.tcl)
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antenna repair, as the platform's step
if { ![env_var_equals SKIP_ANTENNA_REPAIR 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT] } {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
