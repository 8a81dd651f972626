# Project checks, whole sign-off and hand-off views of both levels

CHECKS_DIR = $(CURDIR)/build/checks
CHECK_THREADS ?= 2

# The scripts time out their own tools. This limit only catches a script
# that hangs by itself, so it lies above the power check's longest run.
CHECK_TIME_LIMIT ?= 10h
CHECK_STEP = CHECKS_DIR=$(CHECKS_DIR) CHECK_TIME_LIMIT=$(CHECK_TIME_LIMIT) bash scripts/check_step.sh

SLICE_FINAL = $(SLICE_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final
UNIT_RTL = $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
SLICE_SIGNOFF = build/signoff/rseq_slice_full
TOP_SIGNOFF = build/signoff/rseq_top_full

CHECK_NAMES = flat_timing reset_xcheck power_ratios gated_flops sram_accesses vt_share outline ir_drop scan_shift
CHECK_TARGETS = $(addprefix check-,$(CHECK_NAMES))

# A check passes when every step ran and passed. Steps are not stopped by an
# earlier failure, so each record holds every level's figures.
check_verdict = if [ -s $(CHECKS_DIR)/$(1).txt ] && ! grep -q '^check step failed' $(CHECKS_DIR)/$(1).txt; \
  then echo "check $(1): PASS" | tee -a $(CHECKS_DIR)/$(1).txt; \
  else echo "check $(1): FAIL" | tee -a $(CHECKS_DIR)/$(1).txt; exit 1; fi

.PHONY: checks $(CHECK_TARGETS)
checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -k $(CHECK_TARGETS) || status=1; \
	grep -h '^check [a-z_]*: ' $(CHECK_NAMES:%=$(CHECKS_DIR)/%.txt) | tee $(CHECKS_DIR)/summary.txt; \
	exit $$status

# Setup and hold of the whole unit, both modes at SS and FF
check-flat_timing:
	@rm -f $(CHECKS_DIR)/flat_timing.txt
	-@$(CHECK_STEP) flat_timing $(PYTHON) scripts/flat_timing.py $(TOP_FINAL).v --block $(SLICE_FINAL).v \
	  --parasitics $(TOP_FINAL).spef --block-parasitics rseq_slice=$(SLICE_FINAL).spef \
	  --jobs $(CHECK_THREADS) --work $(CHECKS_DIR)/flat_timing
	@$(call check_verdict,flat_timing)

check-reset_xcheck:
	@rm -f $(CHECKS_DIR)/reset_xcheck.txt
	-@$(CHECK_STEP) reset_xcheck $(PYTHON) scripts/reset_xcheck.py --work $(CHECKS_DIR)/reset_xcheck $(UNIT_RTL)
	@$(call check_verdict,reset_xcheck)

check-power_ratios:
	@rm -f $(CHECKS_DIR)/power_ratios.txt
	-@$(CHECK_STEP) power_ratios $(PYTHON) scripts/power_ratios.py $(TOP_FINAL).v --block $(SLICE_FINAL).v \
	  --parasitics $(TOP_FINAL).spef --block-parasitics rseq_slice=$(SLICE_FINAL).spef \
	  --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/power_ratios
	@$(call check_verdict,power_ratios)

# The specification's share is for the unit, so the slices count four times
check-gated_flops:
	@rm -f $(CHECKS_DIR)/gated_flops.txt
	-@$(CHECK_STEP) gated_flops $(PYTHON) scripts/gated_flops.py $(TOP_FINAL).v \
	  --block rseq_slice=$(SLICE_FINAL).v --name rseq_top_unit
	@$(call check_verdict,gated_flops)

check-sram_accesses:
	@rm -f $(CHECKS_DIR)/sram_accesses.txt
	-@$(CHECK_STEP) sram_accesses $(PYTHON) scripts/sram_accesses.py --work $(CHECKS_DIR)/sram_accesses $(UNIT_RTL)
	@$(call check_verdict,sram_accesses)

check-vt_share:
	@rm -f $(CHECKS_DIR)/vt_share.txt
	-@$(CHECK_STEP) vt_share $(PYTHON) scripts/vt_share.py $(SLICE_FINAL).v --name rseq_slice
	-@$(CHECK_STEP) vt_share $(PYTHON) scripts/vt_share.py $(TOP_FINAL).v --name rseq_top
	@$(call check_verdict,vt_share)

# Slice outline, utilization and pins, then the channels between the slices.
# CI's check-floorplan runs the first step on the placed slice.
check-outline:
	@rm -f $(CHECKS_DIR)/outline.txt
	-@$(CHECK_STEP) outline $(PYTHON) scripts/check_floorplan.py $(SLICE_FINAL).odb
	-@$(CHECK_STEP) outline $(PYTHON) scripts/check_channels.py $(TOP_FINAL).odb
	@$(call check_verdict,outline)

# The two levels' drops add, so their sum is held to the unit's limit
check-ir_drop:
	@rm -f $(CHECKS_DIR)/ir_drop.txt
	-@$(CHECK_STEP) ir_drop $(PYTHON) scripts/ir_levels.py $(SLICE_SIGNOFF) $(TOP_SIGNOFF)
	@$(call check_verdict,ir_drop)

# The top's chains pass through the slices, so the top is shifted with them linked in
check-scan_shift:
	@rm -f $(CHECKS_DIR)/scan_shift.txt
	-@$(CHECK_STEP) scan_shift $(PYTHON) scripts/scan_shift.py $(SLICE_FINAL).v --chains 8 --name rseq_slice \
	  --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan_shift/rseq_slice
	-@$(CHECK_STEP) scan_shift $(PYTHON) scripts/scan_shift.py $(TOP_FINAL).v --block $(SLICE_FINAL).v --chains 9 \
	  --name rseq_top_unit --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan_shift/rseq_top
	@$(call check_verdict,scan_shift)

# Hand-off views
# Both levels go from their final databases as they stand. The flow's own
# files are taken as they are, so a missing one, or one older than its
# database, stops the hand-off before anything is written. The top's abstract
# and timing views and both levels' constraints by mode are written here,
# staged, read back, and only then put in place of the last hand-off.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_STAGE = $(HANDOFF_DIR).new
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS = $(CURDIR)/flow/common/handoff_views.tcl
SLICE_HANDOFF_FILES = $(addprefix $(SLICE_FINAL).,gds v spef) $(SLICE_VIEWS)
TOP_HANDOFF_FILES = $(addprefix $(TOP_FINAL).,gds v spef)

# Each file given second exists and is newer than the database given first
handoff_fresh = if [ ! -s $(1) ]; then echo "handoff: $(1) is missing"; missing=1; fi; \
  for file in $(2); do \
    if [ ! -s $$file ]; then echo "handoff: $$file is missing"; missing=1; \
    elif [ ! $$file -nt $(1) ]; then echo "handoff: $$file is older than $(1)"; missing=1; fi; \
  done

# Each mode and its constraint files, as the sign-off configuration lists them
signoff_modes = $(PYTHON) -c 'import os, sys, tomllib; [print(mode["name"], *map(os.path.abspath, mode["sdc"])) \
  for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' $(1)

# The top's views are timed against the slice's views that go with it. The
# top's configuration has no typical corner, so it is given here.
TOP_HANDOFF_ORFS = $(TOP_ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_STAGE)/logs/rseq_top \
  SLICE_VIEW_DIR=$(HANDOFF_STAGE)/rseq_slice RUN_SCRIPT=$(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF_STAGE)/rseq_top \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(REGFILE_LIBS) $$(SLICE_VIEW_DIR)/rseq_slice_typical.lib' \
  TIMING_SDC='$(addprefix $(CURDIR)/,$(TOP_SDC_PARTS))'
SLICE_HANDOFF_ORFS = $(SLICE_ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_STAGE)/logs/rseq_slice \
  RUN_SCRIPT=$(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF_STAGE)/rseq_slice

.PHONY: handoff handoff-power handoff-ir
handoff:
	@missing=0; \
	$(call handoff_fresh,$(SLICE_FINAL).odb,$(SLICE_HANDOFF_FILES)); \
	$(call handoff_fresh,$(TOP_FINAL).odb,$(TOP_HANDOFF_FILES)); \
	if [ -e $(TOP_FINAL).odb ] && [ $(SLICE_RESULTS)/rseq_slice.lef -nt $(TOP_FINAL).odb ]; then \
	  echo "handoff: $(SLICE_RESULTS)/rseq_slice.lef is newer than $(TOP_FINAL).odb, so the top was built on other views"; \
	  missing=1; \
	fi; \
	exit $$missing
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)/rseq_slice $(HANDOFF_STAGE)/rseq_top $(HANDOFF_STAGE)/logs

# Files of the flow, with their times kept
	for kind in odb gds v spef; do \
	  cp -p $(SLICE_FINAL).$$kind $(HANDOFF_STAGE)/rseq_slice/rseq_slice.$$kind || exit 1; \
	  cp -p $(TOP_FINAL).$$kind $(HANDOFF_STAGE)/rseq_top/rseq_top.$$kind || exit 1; \
	done
	cp -p $(SLICE_VIEWS) $(HANDOFF_STAGE)/rseq_slice/

# Abstract and timing views of the top, one session each
	for view in abstract slow typical fast; do \
	  $(TOP_HANDOFF_ORFS) run RUN_LOG_NAME_STEM=$$view VIEW=$$view < /dev/null || exit 1; \
	done

# Constraints by mode
	$(call signoff_modes,signoff/rseq_slice.toml) > $(HANDOFF_STAGE)/logs/rseq_slice_modes.txt
	while read mode files; do \
	  $(SLICE_HANDOFF_ORFS) run RUN_LOG_NAME_STEM=$$mode VIEW=$$mode MODE_SDC="$$files" < /dev/null || exit 1; \
	done < $(HANDOFF_STAGE)/logs/rseq_slice_modes.txt
	$(call signoff_modes,signoff/rseq_top.toml) > $(HANDOFF_STAGE)/logs/rseq_top_modes.txt
	while read mode files; do \
	  $(TOP_HANDOFF_ORFS) run RUN_LOG_NAME_STEM=$$mode VIEW=$$mode MODE_SDC="$$files" < /dev/null || exit 1; \
	done < $(HANDOFF_STAGE)/logs/rseq_top_modes.txt

# Every view read back as its user reads it
	set -o pipefail; $(PYTHON) scripts/handoff_check.py $(HANDOFF_STAGE) --flat-record $(CHECKS_DIR)/flat_timing.txt \
	  --threads $(HANDOFF_THREADS) --work $(HANDOFF_STAGE)/check | tee $(HANDOFF_STAGE)/check.txt
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)

# Reports, each whatever the other gives
	@status=0; \
	$(MAKE) --no-print-directory handoff-power || status=1; \
	$(MAKE) --no-print-directory handoff-ir || status=1; \
	exit $$status

# Power by level and unit, on the activity of check-power_ratios and the
# figures of the other checks
handoff-power:
	set -o pipefail; $(PYTHON) scripts/power_report.py $(HANDOFF_DIR) --checks $(CHECKS_DIR) \
	  --threads $(HANDOFF_THREADS) --work $(HANDOFF_DIR)/power | tee $(HANDOFF_DIR)/power.txt

# Static IR drop of both levels from their whole sign-off runs
handoff-ir:
	set -o pipefail; $(PYTHON) scripts/ir_report.py $(SLICE_SIGNOFF) $(TOP_SIGNOFF) --handoff $(HANDOFF_DIR) \
	  | tee $(HANDOFF_DIR)/ir.txt

# Whole sign-off runs, the slice's first because the top's levels check
# looks for it. Only SIGNOFF PASS counts, though OPEN also exits 0.
SIGNOFF_CORES ?= 4

.PHONY: signoff signoff-slice signoff-top
signoff-slice:
	mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run signoff/rseq_slice.toml -j $(SIGNOFF_CORES) --out $(SLICE_SIGNOFF) 2>&1 \
	  | tee $(SLICE_SIGNOFF).log
	tail -n 1 $(SLICE_SIGNOFF).log | grep -Eq '^SIGNOFF PASS( |$$)'

signoff-top:
	mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run signoff/rseq_top.toml -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF) 2>&1 \
	  | tee $(TOP_SIGNOFF).log
	tail -n 1 $(TOP_SIGNOFF).log | grep -Eq '^SIGNOFF PASS( |$$)'

# Every level to GDS, the top against the routed slice's views, then both
# runs, the checks and the hand-off, each whatever the one before gave
signoff:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; \
	tail -q -n 1 $(SLICE_SIGNOFF).log $(TOP_SIGNOFF).log; \
	exit $$status
