# Top routing settings
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# The stock step repairs design and timing again after global route. Like
# setup repair at the tree (cts.mk), that waits until placement meets timing.
export SKIP_INCREMENTAL_REPAIR ?= 1
