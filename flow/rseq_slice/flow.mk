# Slice partition: synthesis to GDS and the hand-off views
SLICE_CONFIG ?= $(CURDIR)/flow/rseq_slice/config.mk
SLICE_WORK ?= $(CURDIR)/build/rseq_slice
# Threads of every slice run, pinned so that runs repeat exactly
SLICE_CORES ?= 8
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rseq_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/rseq_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/rseq_slice/base
SLICE_RTL ?= $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_VIEWS = $(SLICE_RESULTS)/rseq_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_RESULTS)/rseq_slice_$(corner).lib)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 and DFFLQx4 are left out because they have no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_PLACED_ODB) $(SLICE_LOGS)/3_4_place_report.log
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds signoff/rseq_slice.sources.toml
slice-views: $(SLICE_VIEWS)

SLICE_SDC_PARTS = constraints/rseq_slice.sdc constraints/rseq_slice_scan.sdc
$(SLICE_WORK)/rseq_slice_flow.sdc: $(call stamp,slice_sdc,$(SLICE_SDC_PARTS))
	mkdir -p $(@D)
	cat $(SLICE_SDC_PARTS) > $@

# Synthesis, then the same synthesis with every module kept for the cell count
$(SLICE_RESULTS)/1_synth.odb: $(call stamp,slice_synth,$(SLICE_RTL) $(SLICE_CONFIG) \
    flow/rseq_slice/synth.mk flow/common/synth.tcl flow/common/module_cells.tcl) \
    $(SLICE_WORK)/rseq_slice_flow.sdc
	$(SLICE_ORFS) do-yosys-canonicalize
	$(SLICE_ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/common/module_cells.tcl" \
	  > $(SLICE_LOGS)/1_1_module_cells.log
	$(SLICE_ORFS) do-yosys do-1_synth

# Outline, SRAM places and pin order from the netlist, then the ORFS floorplan
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(call stamp,slice_floorplan, \
    flow/rseq_slice/floorplan.mk flow/rseq_slice/floorplan.py flow/common/scan_swap.tcl \
    flow/rseq_slice/clock_root.tcl flow/rseq_slice/pdn.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/floorplan.py \
	  RUN_LOG_NAME_STEM=2_0_floorplan_plan
	$(SLICE_ORFS) do-floorplan

$(SLICE_PLACED_ODB): $(SLICE_RESULTS)/2_floorplan.odb $(call stamp,slice_place, \
    flow/rseq_slice/place.mk flow/common/scan_stitch.tcl)
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Timing at SS, area and pins of the placed slice; fails on unconstrained timing
$(SLICE_LOGS)/3_4_place_report.log: $(SLICE_PLACED_ODB) \
    $(call stamp,slice_place_report,flow/rseq_slice/place_report.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_4_place_report || { rm -f $@; exit 1; }

# Picture of the placed slice
.PHONY: slice-image
slice-image: $(SLICE_WORK)/rseq_slice_place.png
$(SLICE_WORK)/rseq_slice_place.png: $(SLICE_PLACED_ODB) \
    $(call stamp,slice_image,flow/rseq_slice/layout_image.py)
	openroad -python -exit -no_splash flow/rseq_slice/layout_image.py $< $@

# Repair of slew and load, then legal placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_PLACED_ODB) $(call stamp,slice_place)
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, SRAM clocks on the register tree, timing repair at SS and FF,
# then the tree mended on a trial global route (clock_route.tcl)
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call stamp,slice_cts, \
    flow/rseq_slice/cts.mk flow/rseq_slice/cts_pre.tcl flow/rseq_slice/cts_post.tcl flow/rseq_slice/clock_balance.tcl \
    flow/rseq_slice/clock_procs.tcl flow/rseq_slice/clock_route.tcl flow/rseq_slice/grt_pre.tcl \
    flow/rseq_slice/wire_rc.tcl) $(SLICE_WORK)/rseq_slice_flow.sdc
	$(SLICE_ORFS) do-cts
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/clock_route.tcl RUN_LOG_NAME_STEM=4_3_clock_route

# Global route with its repairs, then detailed route and fill cells
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(call stamp,slice_grt, \
    flow/rseq_slice/route.mk flow/rseq_slice/grt_pre.tcl flow/rseq_slice/global_route.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The router's own result and report are kept beside the reroute's. A
# reroute that stops on pins without an access point names their nets in
# SLICE_ECO_ACCESS_NETS and runs again (flow/common/drt_eco.tcl), at most
# three times more.
SLICE_ECO_ACCESS_NETS = $(SLICE_RESULTS)/5_2_route_access_nets.txt
include flow/rseq_slice/drt.mk flow/rseq_slice/eco.mk flow/rseq_slice/close.mk
SLICE_CLOSE_ACCESS_NETS = $(SLICE_RESULTS)/5_2_route_close_access_nets.txt
$(SLICE_RESULTS)/5_2_route_drt.odb: $(SLICE_RESULTS)/5_1_grt.odb $(call stamp,slice_drt,flow/rseq_slice/drt.mk)
	$(SLICE_ORFS) $(SLICE_DRT_ARGS) do-5_2_route
	mv $(SLICE_RESULTS)/5_2_route.odb $@.tmp
	cp $(SLICE_REPORTS)/5_route_drc.rpt $(SLICE_REPORTS)/5_route_drc_drt.rpt
	mv $@.tmp $@

# eco_run = the ECO with settings $(1), access-net file $(2) and log stem $(3)
eco_run = for attempt in 1 2 3 4; do \
	  $(SLICE_ORFS) $(1) ECO_ACCESS_NETS=$(2) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/drt_eco.tcl RUN_LOG_NAME_STEM=$(3) && break; \
	  grep -q "FLW-0976" $(SLICE_LOGS)/$(3).log && [ $$attempt -lt 4 ] || exit 1; \
	  mv $(SLICE_LOGS)/$(3).log $(SLICE_LOGS)/$(3)_stop$$attempt.log; \
	done

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_2_route_drt.odb $(call stamp,slice_eco, \
    flow/rseq_slice/eco.mk flow/common/drt_eco.tcl flow/common/eco_vt.tcl)
	rm -f $(SLICE_ECO_ACCESS_NETS)
	$(call eco_run,$(SLICE_ECO_ARGS),$(SLICE_ECO_ACCESS_NETS),5_2_route_eco)
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Trial of a second ECO (flow/rseq_slice/close.mk), outside the build: clock
# and timing edits of flow/rseq_slice/eco_close.tcl on an extraction of the
# first ECO's result, a reroute and threshold swaps, written as
# 5_2_route_close1.odb, which no later stage reads. Its three trials on
# drt-23 left the slice further from sign-off than the first ECO alone, and
# its clock-slew step alone on drt-25 left the worst leaf as it was (see the
# slice's record of the second ECO).
.PHONY: slice-close-trial
slice-close-trial: $(SLICE_RESULTS)/5_route.odb
	rm -f $(SLICE_CLOSE_ACCESS_NETS)
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_eco1.odb
	cp $(SLICE_REPORTS)/5_route_drc.rpt $(SLICE_REPORTS)/5_route_drc_eco1.rpt
	$(SLICE_ORFS) ECO_INPUT_DB=5_2_route_eco1.odb run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_close_extract
	$(call eco_run,$(SLICE_CLOSE_ARGS) ECO_INPUT_DB=5_2_route_eco1.odb ECO_DRC_REPORT=5_route_drc_eco1.rpt \
	  ECO_OUTPUT_DB=5_2_route_close1.odb,$(SLICE_CLOSE_ACCESS_NETS),5_2_route_close)

# Final database, netlist, SPEF and GDS
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb $(call stamp,slice_final, \
    flow/rseq_slice/final.mk flow/common/final_report.tcl)
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

# Feed points of the slice's own IR run, under the top's M8 straps
signoff/rseq_slice.sources.toml: $(SLICE_RESULTS)/2_floorplan.odb \
    $(call stamp,slice_sources,flow/rseq_slice/ir_sources.py)
	openroad -python -exit -no_splash flow/rseq_slice/ir_sources.py $< $@

# Abstract and one timing view a corner, each corner in its own session
$(SLICE_RESULTS)/rseq_slice.lef: $(SLICE_RESULTS)/6_final.odb $(call stamp,slice_views,flow/rseq_slice/views.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=7_views_abstract VIEW=abstract

$(SLICE_RESULTS)/rseq_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(call stamp,slice_views) \
    $(SLICE_WORK)/rseq_slice_flow.sdc
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=7_views_$* VIEW=$*

# Views of the placed slice, for the top's synthesis and early checks
SLICE_PLACE_VIEWS = $(SLICE_WORK)/place_views

.PHONY: slice-place-views
slice-place-views: $(SLICE_PLACE_VIEWS)/rseq_slice.lef $(SLICE_PLACE_VIEWS)/rseq_slice_slow.lib \
    $(SLICE_PLACE_VIEWS)/rseq_slice_fast.lib

$(SLICE_PLACE_VIEWS)/rseq_slice.lef: $(SLICE_RESULTS)/3_3_place_gp.odb $(call stamp,slice_views)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=3_5_place_views_abstract VIEW=abstract VIEW_STAGE=place VIEW_DIR=$(SLICE_PLACE_VIEWS)

$(SLICE_PLACE_VIEWS)/rseq_slice_%.lib: $(SLICE_RESULTS)/3_3_place_gp.odb $(call stamp,slice_views) \
    $(SLICE_WORK)/rseq_slice_flow.sdc
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=3_5_place_views_$* VIEW=$* VIEW_STAGE=place VIEW_DIR=$(SLICE_PLACE_VIEWS)

# Views of the slice after its clock tree, which carry its clock latency, so
# that the top's tree can be built before the slice is routed
SLICE_CTS_VIEWS = $(SLICE_WORK)/cts_views

.PHONY: slice-cts-views
slice-cts-views: $(SLICE_CTS_VIEWS)/rseq_slice.lef $(SLICE_CTS_VIEWS)/rseq_slice_slow.lib \
    $(SLICE_CTS_VIEWS)/rseq_slice_fast.lib

$(SLICE_CTS_VIEWS)/rseq_slice.lef: $(SLICE_RESULTS)/4_cts.odb $(call stamp,slice_views)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=4_2_cts_views_abstract VIEW=abstract VIEW_STAGE=cts VIEW_DIR=$(SLICE_CTS_VIEWS)

$(SLICE_CTS_VIEWS)/rseq_slice_%.lib: $(SLICE_RESULTS)/4_cts.odb $(call stamp,slice_views) \
    $(SLICE_WORK)/rseq_slice_flow.sdc
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=4_2_cts_views_$* VIEW=$* VIEW_STAGE=cts VIEW_DIR=$(SLICE_CTS_VIEWS)
