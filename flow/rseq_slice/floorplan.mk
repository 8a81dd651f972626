# Slice floorplan settings
# The outline, the SRAM places and the pin places are written by floorplan.py
# from the synthesized netlist into FLOORPLAN_DIR.
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export SLICE_UTILIZATION = 56
export SLICE_ASPECT = 2.0
# Standard-cell area of the routed slice over the floorplan's estimate from
# the synthesized netlist: the clock tree, hold buffers and repair took the
# first routed slice (drt-7) from about 5,650 to 5,935 um2, and its
# utilization from 56.0% to 57.2%.
export SLICE_CELL_GROWTH = 1.05
# The outline fixed at RTL freeze: core 215.028 x 107.730 um, die 217.188 x
# 109.890 um (23,867 um2), which the specification's limits hold as a ceiling
export SLICE_CORE_SIZE = 215.028 107.730
-include $(FLOORPLAN_DIR)/outline.mk

export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOW_DIR)/clock_root.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
