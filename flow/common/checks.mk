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
HANDOFF_DIR = $(CURDIR)/build/handoff
SLICE_VIEW_FILES = $(SLICE_RESULTS)/rseq_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_RESULTS)/rseq_slice_$(corner).lib)
HANDOFF_FILES = $(SLICE_VIEW_FILES) \
  $(foreach level,$(SLICE_FINAL) $(TOP_FINAL),$(foreach kind,gds v spef sdc,$(level).$(kind)))

.PHONY: handoff
handoff:
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	for file in $(SLICE_VIEW_FILES); do \
	  [ ! -e $$file ] || [ $$file -nt $(SLICE_FINAL).odb ] || { echo "handoff: $$file is older than the slice's final database"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR)/rseq_slice $(HANDOFF_DIR)/rseq_top
	mkdir -p $(HANDOFF_DIR)/rseq_slice $(HANDOFF_DIR)/rseq_top
	cp $(SLICE_FINAL).gds $(HANDOFF_DIR)/rseq_slice/rseq_slice.gds
	cp $(SLICE_VIEW_FILES) $(HANDOFF_DIR)/rseq_slice/
	cp $(SLICE_FINAL).v $(HANDOFF_DIR)/rseq_slice/rseq_slice.v
	cp $(SLICE_FINAL).spef $(HANDOFF_DIR)/rseq_slice/rseq_slice.spef
	cp $(SLICE_FINAL).sdc $(HANDOFF_DIR)/rseq_slice/rseq_slice.sdc
	cp $(TOP_FINAL).gds $(HANDOFF_DIR)/rseq_top/rseq_top.gds
	cp $(TOP_FINAL).v $(HANDOFF_DIR)/rseq_top/rseq_top.v
	cp $(TOP_FINAL).spef $(HANDOFF_DIR)/rseq_top/rseq_top.spef
	cp $(TOP_FINAL).sdc $(HANDOFF_DIR)/rseq_top/rseq_top.sdc

# Whole sign-off runs, the slice's first because the top's levels check
# looks for it. Only SIGNOFF PASS counts, though OPEN also exits 0.
SIGNOFF_CORES ?= 4

.PHONY: signoff signoff-slice signoff-top
signoff-slice:
	mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run signoff/rseq_slice.toml -j $(SIGNOFF_CORES) --out $(SLICE_SIGNOFF) 2>&1 \
	  | tee $(SLICE_SIGNOFF).log
	tail -n 1 $(SLICE_SIGNOFF).log | grep -qx 'SIGNOFF PASS'

signoff-top:
	mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run signoff/rseq_top.toml -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF) 2>&1 \
	  | tee $(TOP_SIGNOFF).log
	tail -n 1 $(TOP_SIGNOFF).log | grep -qx 'SIGNOFF PASS'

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
