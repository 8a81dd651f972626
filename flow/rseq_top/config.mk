# rseq_top on ASAP7: four hardened slices above the spine logic

export PLATFORM = asap7
export DESIGN_NAME = rseq_top
export DESIGN_NICKNAME = rseq_top

export RSEQ_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(RSEQ_ROOT)/flow/rseq_top

# Sources
# The slice is known to synthesis only by its timing view, which makes it a
# black box. Reading its RTL would pull in the whole slice.
TOP_VERILOG_FILES ?= $(RSEQ_ROOT)/rtl/common/rseq_pkg.sv \
  $(filter-out %/rseq_pkg.sv %/sram_256x128.sv,$(wildcard $(RSEQ_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(RSEQ_ROOT)/rtl/top/*.sv)
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(WORK_HOME)/rseq_top_flow.sdc

# Slice views: the abstract and one timing view per corner from the slice flow
SLICE_VIEW_DIR ?= $(RSEQ_ROOT)/build/rseq_slice/results/asap7/rseq_slice/base
SLICE_LEF ?= $(SLICE_VIEW_DIR)/rseq_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEW_DIR)/rseq_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEW_DIR)/rseq_slice_fast.lib

# Spine register files, typical views only
REGFILES = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
REGFILE_LIBS = $(foreach name,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(foreach name,$(REGFILES),$(PLATFORM_DIR)/lef/$(name).lef) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIBS) $(SLICE_LIB_SLOW)

# Corners: synthesis maps at SS, the flow repairs at SS and FF
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_LIB_FAST)

# Synthesis, with the slice's script: flat, clock gates inferred
export SYNTH_SCRIPT = $(RSEQ_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
# Enables of four flops or more get a gate. At eight, 859 flops ran on the
# free tree in every cycle (counters, queue pointers and the result-order
# entries of five bits); at four, 381 do, behind 98 more gates.
export CLOCK_GATE_MIN_FLOPS = 4

# Scan: every flop is swapped for its scan twin in the synthesized database
# (scan_swap.tcl) and the chains are stitched by location after global placement
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT = test_mode
export SCAN_CHAINS = 8
# Latches where a core chain leaves a slice for another clock tree
export LOCKUP_CELL = DLLx1_ASAP7_75t_L
export LOCKUP_CLOCK = core_clk

# Floorplan: die, core, macros and pins come from floorplan.py
# ABC's buffers are sized for a wire-load model; the floorplan removes them
# rather than spend minutes repairing timing that placement will redo.
export REMOVE_ABC_BUFFERS = 1
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/spine_rows.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
# The spine's logic packs into its middle; a lower density spreads it, and
# its power, along the spine.
export PLACE_DENSITY = 0.45
# Over the slices only M7 is free, so the placer's congestion estimate reads
# the AXI crossing and any cell that strays above the spine as overflow and
# inflates the spine's cells until it diverges. Congestion is judged after
# detailed placement by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Placement by data flow (SPINE_REGIONS = 1): every spine cell is given to a
# unit and each unit a region in the floorplan's order (spine_regions.tcl),
# held through global placement only, which is then not timing-driven: the
# placer gives each buffer of a timing-driven run to every region at once,
# and with regions that run stopped in the scan enable's rebuffering
# (RSZ-2008). The regions go before the resizer (region_release.tcl). On the
# 59 um spine this left -219.5 ps after placement's repair (place-39), where
# timing-driven placement without regions gave -1.9 ps (place-40), so the
# regions are off.
SPINE_REGIONS ?= 0
ifeq ($(SPINE_REGIONS),1)
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spine_regions.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/region_release.tcl
PLACE_REPAIR_TNS_PERCENT ?= 100
else
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/launch_hold.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/gate_launch.tcl
endif

# Setup repair after detailed placement (place_repair.tcl) works on this
# share of the violating endpoints, which bounds its time on the spine's many
# near-critical paths.
export PLACE_REPAIR_TNS_PERCENT ?= 20
# Longest wire (um) that one driver takes in placement's repair
# (place_repair.tcl). At the platform's signal RC (32 ohm and 0.17 fF an um)
# a 300 um wire from one buffer takes about 270 ps; on place-30 two such
# wires along the spine were most of axi_araddr[8] (-110.9 ps) and of
# gate_en[0] (-74.7 ps). In 100 um pieces the same 300 um take about 150 ps.
export PLACE_MAX_WIRE_LENGTH ?= 100
# Stages after placement
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
include $(TOP_FLOW_DIR)/final.mk
