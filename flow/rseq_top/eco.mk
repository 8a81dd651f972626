# Top routed-database ECO settings (flow/common/drt_eco.tcl)
# Hold is repaired on the global route's wires before detailed routing
# (grt_post.tcl), so the ECO repairs none. The nets that the router's single
# pass leaves in violation would need a reroute whose first pass again covers
# the whole top, hours on this machine, so none is set.
TOP_ECO_HOLD_MARGIN ?=
TOP_ECO_DRT_END_ITERATION ?=
TOP_ECO_ARGS = NUM_CORES=$(TOP_DRT_CORES) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_DRT_END_ITERATION=$(TOP_ECO_DRT_END_ITERATION)
