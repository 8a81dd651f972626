# Slice routing settings
# Signal routing stays on M2 to M6 (floorplan.mk), with M7 left to the
# supply straps and to the top's nets that cross the slice.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl

# The first global route has 30 rounds to remove overflow and may end with
# some left, which the detailed router then resolves. The step is
# global_route.tcl: each incremental route after a repair runs
# SLICE_GRT_INCREMENTAL_ROUNDS rounds of its own, since with the default
# 50 the one after grt-15's slew repair, on 86 tiles left over, ran 83
# minutes in maze routing without ending; with 5 it took 2 s.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
  -allow_congestion -verbose
export SLICE_GRT_INCREMENTAL_ROUNDS = 5
