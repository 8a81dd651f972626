# Slice routed-database ECO settings (flow/common/drt_eco.tcl)
# The last misses after routing show only on extracted wires (drt-7: setup
# -8.8 ps at three SRAM write-data pins, hold -2.6 ps at one), so they are
# mended by threshold swaps on extracted parasitics, which need no new
# routing. Margins in ps. On drt-16 and drt-17 (the same flow run twice)
# the swaps' extraction gave +5.2 ps where the sign-off's gave -1.6 ps
# (core_rst_n to u_misses.replay_pick[29]), 6.8 ps apart, so setup is
# swapped to 12 ps.
SLICE_ECO_VT_SETUP_MARGIN ?= 12
SLICE_ECO_VT_HOLD_MARGIN ?= 3
# Hold repair on the global route's wires finds nothing of those, so it is
# not run.
SLICE_ECO_HOLD_MARGIN ?=
# Slew repair on the global route's wires, to this margin (percent) under
# the limit: on drt-9 the extracted wires gave 17 pins up to 394 ps of slew
# against the sign-off's 320 ps (test_mode's branches to the clock gates'
# SE pins and two clock-gate enables), which the repairs before routing had
# seen under the limit.
SLICE_ECO_SLEW_MARGIN ?= 25
# The nets that the router leaves in violation are ripped up and routed
# again. Such a reroute starts with a pass over the whole slice; with the
# room at the tag SRAM's corner the router's first pass takes about 12
# minutes. On drt-10 three passes of the reroute of the 63 nets that the
# slew repair had changed went from 767 to 42 to 13 violations, so five are
# allowed; the later passes work only where violations are left.
SLICE_ECO_DRT_END_ITERATION ?= 4
# While the reroute leaves violations, the nets that it names are ripped up
# and routed again, up to this many more times, with up to nine passes each.
# drt-11's reroute left one spacing violation between a wire and a supply
# via on M4, which two more rounds of the same five passes left again; on a
# copy of that database, a reroute of that net allowed more passes cleared
# it in its fifth (a stubborn-tiles pass, on 3 threads).
SLICE_ECO_REROUTE_ROUNDS ?= 2
SLICE_ECO_REROUTE_END_ITERATION ?= 8
# Each such round also rips up the signal nets of the cells within this
# reach (um) of each violation (flow/common/drt_eco.tcl). drt-26's two
# rounds left the same 7 violations with only the 4 nets named ripped up,
# 6 of them on one net at x 115 um, y 4 to 7 um, among the port registers
# below the tag SRAM; with 598 nets ripped up in each round they were
# again the same 7.
SLICE_ECO_REROUTE_REACH ?= 3
# The swaps time the committed constraints read again against the routed
# tree, as sign-off does: drt-23's swaps, timed on the global route's
# constraints, read setup -7.7 ps where sign-off read -32.9 ps.
SLICE_ECO_VT_SDC = $(SLICE_WORK)/rseq_slice_flow.sdc
# Drivers of data pins over this slew (ps) on the extraction go one flavour
# faster (flow/common/eco_vt.tcl), 20 ps inside the cells' 320 ps limit.
SLICE_ECO_VT_SLEW_LIMIT ?= 300
SLICE_ECO_ARGS = NUM_CORES=$(SLICE_DRT_CORES) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
  ECO_DRT_END_ITERATION=$(SLICE_ECO_DRT_END_ITERATION) ECO_REROUTE_ROUNDS=$(SLICE_ECO_REROUTE_ROUNDS) \
  ECO_REROUTE_END_ITERATION=$(SLICE_ECO_REROUTE_END_ITERATION) ECO_REROUTE_REACH=$(SLICE_ECO_REROUTE_REACH) \
  ECO_VT_SETUP_MARGIN=$(SLICE_ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(SLICE_ECO_VT_HOLD_MARGIN) \
  ECO_VT_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl ECO_VT_SDC=$(SLICE_ECO_VT_SDC) \
  ECO_VT_SLEW_LIMIT=$(SLICE_ECO_VT_SLEW_LIMIT)
