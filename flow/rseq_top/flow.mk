# Top level: synthesis, floorplan and placement
TOP_CONFIG ?= $(CURDIR)/flow/rseq_top/config.mk
TOP_WORK ?= $(CURDIR)/build/rseq_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rseq_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rseq_top/base
TOP_RTL ?= $(wildcard rtl/common/*.sv rtl/top/*.sv)
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
# Threads of every top run, pinned so that runs repeat exactly
TOP_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 and DFFLQx4 are left out because they have no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-ir top-image
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds signoff/rseq_top.sources.toml
top-ir: $(TOP_REPORTS)/ir_estimate.txt

TOP_SDC_PARTS = constraints/rseq_top.sdc constraints/rseq_top_scan.sdc flow/rseq_top/scan_free.sdc
$(TOP_WORK)/rseq_top_flow.sdc: $(call stamp,top_sdc,$(TOP_SDC_PARTS))
	mkdir -p $(@D)
	cat $(TOP_SDC_PARTS) > $@

$(TOP_SYNTH_NETLIST): $(call stamp,top_synth,$(TOP_RTL) $(TOP_CONFIG) flow/common/synth.tcl \
    flow/common/module_cells.tcl) \
    | $(TOP_WORK)/rseq_top_flow.sdc
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	$(TOP_ORFS) run-yosys RUN_YOSYS_ARGS='-c $(CURDIR)/flow/common/module_cells.tcl' \
	  > $(TOP_WORK)/module_cells.log

# A change of constraints alone starts again from the netlist, and so does
# a change of the slice's abstract, which the database keeps from here on:
# the top's drt-6 was placed on an abstract whose obstructions ended 0.37 um
# below the slice's top edge, written again before the slice's sign-off,
# and the sign-off's macro check failed on the difference.
TOP_SLICE_LEF = $(if $(SLICE_VIEW_DIR),$(SLICE_VIEW_DIR),$(SLICE_RESULTS))/rseq_slice.lef
$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_NETLIST) $(TOP_WORK)/rseq_top_flow.sdc \
    $(call stamp,top_scan_swap,flow/common/scan_swap.tcl flow/rseq_top/scan_swap.tcl \
    flow/rseq_top/synth_constraints.tcl) \
    $(if $(wildcard $(TOP_SLICE_LEF)),$(call stamp,top_slice_abstract,$(TOP_SLICE_LEF)))
	cp $(TOP_WORK)/rseq_top_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_top/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_top/synth_constraints.tcl \
	  RUN_LOG_NAME_STEM=1_4_synth_constraints

$(TOP_WORK)/floorplan/floorplan.mk: $(TOP_RESULTS)/1_synth.odb \
    $(call stamp,top_floorplan_plan,flow/rseq_top/floorplan.py)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_top/floorplan.py \
	  RUN_LOG_NAME_STEM=2_0_floorplan_plan

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan/floorplan.mk \
    $(call stamp,top_floorplan,flow/rseq_top/spine_rows.tcl flow/rseq_top/pdn.tcl)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,top_place, \
    flow/rseq_top/spine_regions.tcl flow/rseq_top/scan_stitch.tcl flow/rseq_top/gate_launch.tcl \
    flow/rseq_top/region_release.tcl flow/rseq_top/place_report.tcl \
    flow/rseq_top/place_repair.tcl flow/rseq_top/launch_cells.tcl flow/rseq_top/launch_hold.tcl)
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_top/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_report

# Clock tree, register files on the register tree, slices balanced to their
# views, timing repair at SS and FF
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,top_cts,flow/rseq_top/cts.mk \
    flow/rseq_top/cts_pre.tcl flow/rseq_top/cts_post.tcl flow/rseq_top/clock_far_sinks.tcl \
    flow/rseq_slice/wire_rc.tcl \
    flow/rseq_slice/clock_procs.tcl) \
    $(TOP_WORK)/rseq_top_flow.sdc
	$(TOP_ORFS) do-cts

# Global route with its repairs, then detailed route and fill cells
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,top_grt,flow/rseq_top/route.mk \
    flow/rseq_top/grt_pre.tcl flow/rseq_top/global_route.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rseq_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The router's own result and report are kept beside the reroute's. A
# reroute that stops on pins without an access point names their nets in
# TOP_ECO_ACCESS_NETS and runs again (flow/common/drt_eco.tcl), at most
# three times more.
TOP_ECO_ACCESS_NETS = $(TOP_RESULTS)/5_2_route_access_nets.txt
TOP_LOGS = $(TOP_WORK)/logs/asap7/rseq_top/base
include flow/rseq_top/drt.mk flow/rseq_top/eco.mk
$(TOP_RESULTS)/5_2_route_drt.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,top_drt,flow/rseq_top/drt.mk flow/rseq_top/drt_pre.tcl)
	$(TOP_ORFS) $(TOP_DRT_ARGS) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@.tmp
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_drt.rpt
	mv $@.tmp $@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route_drt.odb $(call stamp,top_eco, \
    flow/rseq_top/eco.mk flow/common/drt_eco.tcl flow/common/eco_vt.tcl)
	rm -f $(TOP_ECO_ACCESS_NETS)
	for attempt in 1 2 3 4; do \
	  $(TOP_ORFS) $(TOP_ECO_ARGS) ECO_ACCESS_NETS=$(TOP_ECO_ACCESS_NETS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/drt_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco && break; \
	  grep -q "FLW-0976" $(TOP_LOGS)/5_2_route_eco.log && [ $$attempt -lt 4 ] || exit 1; \
	  mv $(TOP_LOGS)/5_2_route_eco.log $(TOP_LOGS)/5_2_route_eco_stop$$attempt.log; \
	done
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, SPEF and GDS
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(call stamp,top_final,flow/rseq_top/final.mk \
    flow/rseq_top/final_pre.tcl flow/common/final_report.tcl)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-gds

# Feed points of the top's own IR run, under the bump pads
signoff/rseq_top.sources.toml: $(TOP_RESULTS)/2_floorplan.odb \
    $(call stamp,top_sources,flow/rseq_top/ir_sources.py)
	openroad -python -exit -no_splash flow/rseq_top/ir_sources.py $< $@

$(TOP_REPORTS)/ir_estimate.txt: $(TOP_RESULTS)/3_place.odb $(call stamp,top_ir,scripts/ir_estimate.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_7_ir_estimate

top-image: $(TOP_RESULTS)/3_place.odb flow/rseq_top/layout_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(TOP_WORK)/rseq_top_place.png IMAGE_RESOLUTION=0.8 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/rseq_top/layout_image.tcl
