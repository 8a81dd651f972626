# Slice routing settings
# Signal routing stays on M2 to M6 (floorplan.mk), with M7 left to the
# supply straps and to the top's nets that cross the slice.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl

# The placement of the RTL whose response fields are cleared by the late
# reset left 33 tiles one track over after 30 rounds (M2 5, M4 10, M5 14,
# M6 4); with M4 and M5 given 5% more of their tracks the same route left
# 232. Global route therefore goes on with tiles over, as the top's does.
# On grt-15 (86 tiles over, all in one column below the tag SRAM) the
# incremental reroute after the slew repair then ran 83 minutes without
# ending; with 5 rounds it took 2 s, but 176 tiles were left over.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
  -allow_congestion -verbose
