# Top routing settings
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# On place-24 the rounds that remove overflow diverged: 14 congested gcells
# after round 5, 247 after round 10 and 427 after round 15, nearly all
# horizontal on AXI nets over slices 2 and 3. The global route therefore
# stops after five rounds with what overflow is left (30 on place-24), and
# the detailed router resolves it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 \
  -allow_congestion -verbose

# The step itself is global_route.tcl, which repairs hold alone: like setup
# repair at the tree (cts.mk), setup repair waits until placement meets
# timing.
