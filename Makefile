# Rosarno-SEQ build entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model cases model-test bench-slice bench-top early-slice early-top check-floorplan

all: slice-place top-place

# Content stamps
# A stage depends on a stamp of its sources, which is rewritten only when
# their content changes, so a fresh checkout over a kept build folder
# reruns only the stages whose sources differ. A stamp written for the first
# time is dated at the epoch, so it never outdates results already there.
STAMP_DIR = $(CURDIR)/build/stamps
stamp = $(if $(strip $(2)),$(eval STAMP_INPUTS_$(1) = $(2)))$(STAMP_DIR)/$(1).sha

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha: FORCE
	$(if $(strip $(STAMP_INPUTS_$*)),,$(error no inputs for the stamp $*))
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if [ ! -e $@ ]; then touch -d @0 $@.new; mv $@.new $@; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Level flows
include flow/rseq_slice/flow.mk
include flow/rseq_top/flow.mk

# Project checks, whole sign-off and hand-off
include flow/common/checks.mk

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Bench at both levels
bench-slice:
	$(SIGNOFF) run signoff/rseq_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/bench_slice

bench-top:
	$(SIGNOFF) run signoff/rseq_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/bench_top

SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_3_place_gp.odb

# Constraints before routing
early-slice: slice-place
	$(SIGNOFF) run signoff/rseq_slice.toml --early $(SLICE_PLACED_ODB) --out build/signoff/early_slice

# The top is synthesized against the placed slice's views when the routed
# slice's are not there, as on a clean checkout
early-top:
	$(MAKE) slice-place-views
	$(MAKE) top-synth SLICE_VIEW_DIR=$(CURDIR)/build/rseq_slice/place_views
	$(SIGNOFF) run signoff/rseq_top.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/early_top

check-floorplan: slice-place
	$(PYTHON) scripts/check_floorplan.py

# Cells, flops and area by unit (specification, Sizes), from a second
# synthesis of each level that keeps every module
SIZE_DIR = $(CURDIR)/build/size
SIZE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
  $(foreach name,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
# The slice's own area comes from any of its timing views
SIZE_SLICE_LIB = $(firstword $(wildcard $(SLICE_RESULTS)/rseq_slice_slow.lib $(SLICE_WORK)/cts_views/rseq_slice_slow.lib \
  $(SLICE_WORK)/place_views/rseq_slice_slow.lib))

.PHONY: size-table
size-table: $(SLICE_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.odb
	mkdir -p $(SIZE_DIR)
	$(SLICE_ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/common/unit_netlist.tcl" > $(SIZE_DIR)/rseq_slice.log
	$(TOP_ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/common/unit_netlist.tcl" > $(SIZE_DIR)/rseq_top.log
	$(PYTHON) scripts/unit_size.py $(SLICE_RESULTS)/1_2_yosys_units.v --top rseq_slice --liberty $(SIZE_LIBS) \
	  --stat $(SLICE_REPORTS)/synth_module_cells.txt > $(SIZE_DIR)/rseq_slice.rst
	$(PYTHON) scripts/unit_size.py $(TOP_RESULTS)/1_2_yosys_units.v --top rseq_top --liberty $(SIZE_LIBS) $(SIZE_SLICE_LIB) \
	  --stat $(TOP_REPORTS)/synth_module_cells.txt --group 'u_slice?=u_slice0 to u_slice3' > $(SIZE_DIR)/rseq_top.rst

# Continuous integration
ci:
	bash scripts/ci.sh
