# Top routed-database ECO settings (flow/common/drt_eco.tcl)
# Hold is repaired on the global route's wires before detailed routing
# (global_route.tcl), so the ECO repairs none.
TOP_ECO_HOLD_MARGIN ?=
# Slew repair on the global route's wires, to this margin (percent) under
# the limit: drt-9's sign-off read 460 pins over the 320 ps limit at SS on
# its extracted wires (worst 404.9 ps on a scan-enable pin), which the
# repairs before routing had seen under the limit. The slice's ECO repairs
# to the same margin.
TOP_ECO_SLEW_MARGIN ?= 25
# The router's first pass (drt.mk) leaves the nets in violation: drt-9's
# left 84,973 violations. The nets that its report names and those that
# the slew repair changed (16,044 on drt-9) are ripped up and routed again
# with two passes, which also repair the violations left on the other nets:
# on drt-10 the first pass ended at 98,968 violations and the second at
# 24,566, about an hour each on 8 threads. drt-10's third pass was stopped;
# with two passes the step ends within a session, and its database is kept
# for the next reroute.
TOP_ECO_DRT_END_ITERATION ?= 1
# No further rounds of rip-up and reroute (ECO_REROUTE_ROUNDS): each round
# starts with a pass over the whole top.
TOP_ECO_REROUTE_ROUNDS ?= 0
TOP_ECO_ARGS = NUM_CORES=$(TOP_DRT_CORES) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_DRT_END_ITERATION=$(TOP_ECO_DRT_END_ITERATION) ECO_REROUTE_ROUNDS=$(TOP_ECO_REROUTE_ROUNDS)
