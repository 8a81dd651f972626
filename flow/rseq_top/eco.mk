# Top routed-database ECO settings (flow/common/drt_eco.tcl)
# Global route left hold at -61 ps at FF (grt-5), against +9.9 ps after the
# tree, so hold is repaired again on the global route's wires with the tree
# step's margin before the reroute.
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_DRT_END_ITERATION ?= 4
TOP_ECO_ARGS = NUM_CORES=$(TOP_DRT_CORES) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_DRT_END_ITERATION=$(TOP_ECO_DRT_END_ITERATION)
