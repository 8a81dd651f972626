# Slice routed-database ECO settings (flow/common/drt_eco.tcl)
# Hold is repaired again on the global route's wires with the tree step's
# margin, and the nets that it changes or that the router left in violation
# are routed again for a few passes.
SLICE_ECO_HOLD_MARGIN ?= 6
SLICE_ECO_DRT_END_ITERATION ?= 4
SLICE_ECO_ARGS = NUM_CORES=$(SLICE_DRT_CORES) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
  ECO_DRT_END_ITERATION=$(SLICE_ECO_DRT_END_ITERATION)
