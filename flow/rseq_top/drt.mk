# Top detailed route settings, passed on the command line of the route step
# The top's first pass takes hours on 4 threads (drt-3), so the router ends
# after it (the router counts passes from 0) and the nets left in violation
# are routed again on the routed database.
TOP_DRT_END_ITERATION ?= 0
# Threads of the detailed route, pinned so that the run repeats (drt-4 of
# the top ran on 8 beside the slice's route)
TOP_DRT_CORES ?= 8
TOP_DRT_ARGS = NUM_CORES=$(TOP_DRT_CORES) \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/rseq_top/drt_pre.tcl \
  DETAILED_ROUTE_ARGS='-verbose 1 -drc_report_iter_step 5 -droute_end_iter $(TOP_DRT_END_ITERATION)' \
  SKIP_ANTENNA_REPAIR_POST_DRT=1
