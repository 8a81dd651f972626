# Rosarno-SEQ

Rosarno-SEQ is the receive sequence-context cache of an HPC network adapter.
Each packet header carries a 40-bit source key and a 24-bit packet sequence
number. The unit hashes the key to one of four slices, checks the sequence
number against the peer's cached receive context (expected PSN, a 64-bit
receive bitmap, acknowledgement state) and returns in order, in window,
duplicate or out of window with the updated window, one header per cycle at
1.1 GHz. Contexts live in host memory behind an AXI4 master and are cached in
four hardened slices (`rseq_slice`, a 4-way, 256-set cache each) under the top
level (`rseq_top`), on ASAP7 with 29 SRAMs.

![Routed slice: five SRAMs upright, logic between them, ports on the south edge](runs/rseq_slice_route.png)

The picture is the routed slice's final database (drt-26, the present RTL,
drawn by `flow/rseq_slice/layout_image.py`): the five SRAMs in blue, flops
in green, other cells and fill in grey, the M7 supply straps in orange and
the port pins along the south edge. The white box below the tag SRAM's
south-west corner is the placement blockage that keeps the router room
there.

![Routed top: four slices in a row over the spine](runs/rseq_top_route.png)

The second picture is the routed top of the present RTL (drt-9, built at
commit b8442c0 with one router pass and no reroute, drawn by `flow/rseq_top/layout_image.tcl`): the four slices in dark red along the
top, and the spine below them as a density map of its cells, with its
register files as the upright boxes.

## Status

**The design is not signed off.** The present RTL is that of commit
0a9d3e8; the slice's RTL last changed there and the top's at 3faaa1d. RTL
freeze is declared at the commit that adds
[runs/rtl_freeze.rst](runs/rtl_freeze.rst), which lists every later RTL
change with its reason.

| Level | Stage reached on the present RTL | Last finished layout |
|---|---|---|
| Slice | whole sign-off, **SIGNOFF PASS** (29 checks): drt-26, built with the flow of commit bd661b0 and again from an empty build folder with the flow of commit 8a81569, with the same figures | drt-26 of the present RTL (record at the commit that adds it to [runs/design_faults.rst](runs/design_faults.rst)) |
| Top | whole sign-off, **SIGNOFF OPEN**, not signed off (24 checks passed): drt-9, as `make top-final` built it from an empty build folder at commit b8442c0 (one router pass, no reroute); slack, clocks, electrical, routing, DRC and LVS fail, each a row of `signoff/pending` with its figures (the figures that `make signoff` on a clean checkout of commit 2c2b1ca printed too). The present flow's ECO step also repairs slew and routes again what the router's pass leaves: on drt-9's pass its two reroute passes went from 84,973 router violations to 24,566 (drt-10, stopped after them), and the committed step repeats that figure (24,566, drt-11); drt-11 has not been signed off | none: no top has passed its sign-off; drt-11 is the last top with a final database and GDS (24,566 router violations, not signed off), drt-9 the last one run through the whole sign-off |

Every miss stands in `signoff/pending` with its figure. Open: the top's
timing (drt-9: setup -284.2 ps at SS, hold -17.1 ps at FF, port registers
up to 71.5 ps from their mean, clock-pin slew 120.95 ps), its slew on the
routed wires (460 pins over 0.32 ns at SS), its global-route overflow (28),
the leftovers of its detailed route (84,973 router violations after
drt-9's one pass, the sign-off's routing, DRC and 1,536 LVS shorts; 24,566
after the present ECO's two reroute passes, drt-10) and so its whole
sign-off (its crossing check, which covers the mended register bridge,
passes); flat timing of the unit (setup -280.6 ps) and power at one
header per four cycles (41.49%), both on drt-9 with the slice's drt-26;
the slice's utilization (59.44% against 56%); hits on lines that share one
context SRAM (49.85%); the full-load rate on two of ten seeds; the 1.0 release.

Outside the build and CI: the trial of a second slice ECO (`make
slice-close-trial`, `flow/rseq_slice/close.mk` and
`flow/rseq_slice/eco_close.tcl`), which the routed slice no longer needs.
Its trials on drt-23 ran at commit bbb7884, and its clock-slew step on
drt-25 at commit 2312a02 ([record](runs/rseq_slice/close_eco.rst)).

Closed: the specification and its review table, the reference model and
its generated cases, the Murphi models, the RTL of every unit, the
self-checking testbench (twelve runs, all passing, with coverage and
mutants at both levels), constraints by mode for both levels, the slice
flow to a signed-off routed database, GDS and views, the top flow to
GDS (not closed), the project's own checks with their make targets, the
hand-off scripts (`make handoff`: on drt-9 and drt-26 every view is
written and read back, and its power report fails on the quarter-load
share), and the measurement of every clock gate's open share
(`scripts/gate_activity.py`, [runs/power_by_unit.rst](runs/power_by_unit.rst)).

## Targets and results

Each figure comes from the run named beside it, made on the commit that
carries its record. Figures of the present RTL come first; where a target
has not been measured on the present RTL, the last figure is given with its
run. Records of the runs are under `runs/` ([the run table](runs/index.rst));
figures marked estimate rest on netlists without extracted parasitics or on
the SRAMs' typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C | 909 ps | setup +13.3 ps at SS, hold +5.4 ps at FF (met); the flow's readings: +4.9 ps and +6.0 ps after the tree, +15.4 ps and +12.8 ps on the global route's wires | sign-off of drt-26; cts-18, grt-16 ([record](runs/design_faults.rst)) |
| Slice clock tree | port skew 45.5 ps about the mean; clock-pin slew 60 ps at TT | port skew 25.8 ps at SS, 0 of 776 port registers over; clock-pin slew 52.0 ps, 0 of 7,401 pins over (met) | sign-off of drt-26 |
| Slice detailed route | no violations | none in the sign-off's routing check, DRC and LVS pass (met); the router's own report keeps 7 (8 after five passes, 7 after the ECO's reroute) | drt-26 ([record](runs/design_faults.rst)) |
| Core clock, top, SS | 909 ps | routed (drt-9), its sign-off: setup -284.2 ps at SS (2,725 endpoints, -110.8 ns), -74.0 ps at TT, hold -17.1 ps at FF (open); on the way, on drt-26's views: placed -0.2 ps (place-50), after the tree -68.2 ps and hold +10.0 ps (cts-23), after global route's repairs -199.1 ps (TNS -28.4 ns) and hold -11.3 ps (grt-18); drt-9's build repeats these figures on 4 threads | sign-off of drt-9; place-50, cts-23, grt-18 ([record](runs/design_faults.rst)) |
| Top clock tree | port skew 45.45 ps about the mean; clock-pin slew 60 ps at TT | routed (drt-9), its sign-off: port registers up to 69.7 ps at SS, 71.5 ps at TT and 70.6 ps at FF from the mean (246, 107 and 61 of 732 over), clock-pin slew 120.95 ps with 61 of 10,868 pins over (open); after the tree on placement's estimate 52.7 ps and 61.2 ps (cts-23) | sign-off of drt-9; cts-23 ([record](runs/design_faults.rst)) |
| Top global route | no overflow | 28 overflows after its five rounds (grt-18, open) | grt-18 ([record](runs/design_faults.rst)) |
| Top detailed route | no violations | 84,973 router violations after the one pass (48 min on 8 threads); in the sign-off 41 of 44 routing items fail (12,862 shorts), 21 of 24 DRC rules and LVS with 1,536 shorts (open); the ECO's reroute of that pass: 98,968 after its first pass and 24,566 after its second (drt-10; drt-11, the committed step, 24,566), not signed off | drt-9 and its sign-off, drt-10, drt-11 ([record](runs/design_faults.rst)) |
| Top slew | 0.32 ns at every pin | routed (drt-9): 460 pins over at SS (worst 0.4049 ns at a scan flop's enable), 125 at TT, 114 at FF, in both modes (open; drt-9's ECO repaired no slew; the present ECO repairs it to 25% under the limit on the global route's wires: 617 nets changed, and the flow's final report of drt-11 reads 79 pins over, worst 392.62 ps at the same scan enable, not yet read by a sign-off) | sign-off of drt-9; drt-11's final report |
| Hit throughput | one header per cycle (100%) | 100.00% on the workload's random keys, and 999 of 999 on 32 lines of one slice in sets 4 and 8 apart with every result 10 cycles after its header (met); 49.85% on 32 lines that share one context SRAM, results up to 44 cycles after their headers, no retries (open, pending row) | bench `+test=workload`, `+test=limits` in the sign-off of drt-26 |
| Hit latency, no contention | at most 12 cycles | 10 cycles | bench `+test=workload` in the sign-off of drt-26 |
| Full load, 10% misses | one header per cycle | 98.34% of offered headers on the bench's seed (sign-off of drt-26); 94.20% to 98.54% over seeds 1 to 10, two seeds under the bench's 95%, a sweep last run before commit 0a9d3e8 (open; the 40 miss entries, [record](runs/miss_entries.rst)) | bench `+test=workload` |
| Sustained miss interval per slice | one new miss per 31 cycles (32 entries) | 28.0 cycles sustained, measured once all 40 miss entries have been in use for a fetch latency (met) | bench `+test=limits` |
| SRAM accesses per hit header | at most 3 | 3.000 | `scripts/sram_accesses.py` on the RTL |
| Slice utilization | 56% | 59.44% routed, fill and decap left out (drt-26); 57.46% placed, 58.82% counted with the floorplan's 5% growth (open, pending row) | `make check-outline` on drt-26; `scripts/check_floorplan.py` in CI |
| Slice outline | about 2:1, ports on the long south edge | core 215.03 x 107.73 um, die 217.19 x 109.89 um (1.98:1), 389 signal pins on the south edge | drt-26, `make check-outline` |
| Channels between slices | at most 10 um | 7.980 to 8.028 um on the routed top | drt-9, `make check-outline` |
| SLVT cells per level | at most 28% | slice 9.10% (drt-26); top 0%, 0 of 64,415 cells (drt-9) | `make check-vt_share` |
| Flops behind clock gates | at least 90% | the unit on the final netlists of drt-9 and drt-26: 99.92% (top 10,804 of 10,836, each slice 7,401 of 7,401) | `make check-gated_flops` |
| Idle power | at most 15% of full load | 6.90% (met) on the routed netlists of the top's drt-9 and the slice's drt-26 | `make check-power_ratios` ([record](runs/design_faults.rst)) |
| One header per four cycles | at most 40% of full load | 41.49% (open) on the same netlists | `make check-power_ratios` ([record](runs/design_faults.rst)) |
| Flat timing of the unit | no negative slack in either mode at SS and FF | on the routed netlists of the top's drt-9 and the slice's drt-26: func setup -280.6 ps at SS (TNS -107.3 ns), func hold -17.4 ps at SS and -30.5 ps at FF, shift hold -8.2 ps at FF (open) | `make check-flat_timing` ([record](runs/design_faults.rst)) |
| Static IR drop | 0.6% slice, 1.8% top at full load; 2.4% per rail together | slice: VDD 0.444%, VSS 0.554%; top, fed at the bump pads: VDD 1.027%, VSS 1.477% at 252.2 mW; sums VDD 1.471%, VSS 2.031% (met) | sign-off of drt-26 and of drt-9, `make check-ir_drop` |
| Scan chains | 8 per slice, 8 + 1 at the top | slice: 8 chains shift as traced, 7,401 of 7,401 scan flops on them (drt-26); whole unit on the routed netlists of drt-9 and drt-26: 9 chains with lockup latches between slices, 40,440 of 40,440 scan flops shift as traced | `make check-scan_shift` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | slice: lines and branches 100%, mutants 93.3% and 95.0% of control mutants (sign-off of drt-26); top: 29 of 30 and 20 of 20; the survivors are listed as equivalent in the verification plan | sign-off of drt-26; `make bench-top` on commit 0a9d3e8 |
| Cells, synthesized | ceilings 44,000 slice and 34,000 top (plan 22,000 and 17,000) | slice 40,953 (sign-off of drt-26); top 49,783 in this build's synthesis, over its 34,000 ceiling but under the 1.5 times the size check allows (open) | drt-26; top synthesis of place-50 |
| Sign-off | `signoff` PASS at every level | slice: SIGNOFF PASS on drt-26, 29 checks passed (met); top: SIGNOFF OPEN on drt-9, 24 checks passed, slack, clocks, electrical, routing, drc and lvs failing on pending rows (open) | sign-off of drt-26 and of drt-9 ([record](runs/design_faults.rst)) |

The slice is larger than planned because the miss entries (40 of them, set
by the full-load rate) and the write-combining buffer are flops. Its core
is 215.03 x 107.73 um and its die 217.19 x 109.89 um, fixed at RTL freeze.
Four slices with 8 um channels take 898.56 um of the top's die width
against the plan's 830.

## Tools

The sign-off command `signoff` is required and is the project's sign-off:
only its SIGNOFF PASS counts. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog and Python 3 with pytest. The protocol
models need rumur (Debian package `rumur`), outside CI.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs pytest, then `make ci` |
| `make ci` | model tests, bench with coverage and mutants at both levels, slice flow through global placement, floorplan check, early sign-off runs of both levels; the floorplan check prints every miss and fails CI on any that does not stand in `signoff/pending` (the slice's utilization stands there now), as the sign-off's OPEN verdict does for its own checks |
| `make model` | the Murphi protocol models (about 8 minutes, outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage, databases under `build/rseq_slice`; `slice-place-views` and `slice-cts-views` write views of the unrouted slice for the top |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final` | the top flow by stage, under `build/rseq_top` |
| `make bench-slice`, `bench-top` | `signoff run --only lock,design,bench,coverage,mutants` per level |
| `make checks` | the project's own checks on both levels' final results (below) |
| `make handoff` | writes and checks the hand-off views, then the power and IR reports, into `build/handoff` |
| `make size-table` | cells, flops and area by unit at both levels, into `build/size` |
| `make signoff` | the whole sign-off from a clean checkout, outside CI (below) |
| `scripts/test_checks.sh` | shows each of the project's own checks failing on its bad input |

`runs/signoff.csv` holds the sign-off's main figures of each level, written
by `signoff run --record` (the last are the whole runs on the slice's drt-26
and the top's drt-9) and never edited by hand.

`build/` holds every result and is never committed. Each stage depends on a
stamp of its sources' content (`build/stamps`), so a checkout over a kept
build folder reruns only the stages whose sources changed.

## Project checks

These checks cover the targets that `signoff` does not measure. They run on
the final routed results (`6_final.odb`, `.v` and `.spef` under each level's
`results/asap7/LEVEL/base`). Each writes its figures and verdict to
`build/checks/CHECK.txt`, and fails when an input is missing, a report cannot
be read, or a tool crashes or runs out of time. `make checks` runs them all
and fails when any one fails, and `make check-CHECK` runs one alone.

| Check | Limit | Input | Target |
|---|---|---|---|
| Flat timing of the unit | no negative setup or hold slack, functional and shift modes, SS and FF | both final netlists, linked flat, with the slice's SPEF read into each of its four instances | `check-flat_timing` |
| Control outputs after reset, four-state (Icarus) | no unknown sample | RTL | `check-reset_xcheck` |
| Idle and quarter-load power | at most 15% and 40% of full load | both final netlists with their SPEF, activity from the bench, TT | `check-power_ratios` |
| Flops behind clock gates | at least 90% of the unit | both final netlists, each slice counted four times | `check-gated_flops` |
| SRAM accesses per hit header | at most 3 | RTL, all-hit stream | `check-sram_accesses` |
| SLVT cells | at most 28% at each level | each level's final netlist | `check-vt_share` |
| Slice outline and channels | utilization 56% +-1 (fill and decap left out), about 2:1, signal pins on the south edge; channels at most 10 um | both final databases | `check-outline` |
| Static IR drop, slice and top added | at most 2.4% per rail at full load | the `ir` check in `report.json` of both whole sign-off runs | `check-ir_drop` |
| Scan shift | 8 chains in the slice and 9 in the unit, each shifting as traced | the slice's final netlist, then the top's with the slice's linked in | `check-scan_shift` |

ASAP7 has one set of extraction rules, so the flow's single SPEF serves both
corners. The top's chains pass through the slices, so the top is only
shifted with them. The flat timing and power sessions do not count a net
that reaches no load as missing parasitics, because it has no wire.

`make signoff` builds the slice to GDS and its views, and the top to GDS
against those views. It then runs `signoff run` on the slice and then on the
top (`build/signoff/rseq_slice_full` and `rseq_top_full`, with a log beside
each), followed by `make checks` and `make handoff`. A failed build stops it,
but the runs, the checks and the hand-off each go ahead when the one before
fails. The target fails unless both runs end in SIGNOFF PASS and all checks
pass. It takes hours. `CHECK_THREADS` (2) and `SIGNOFF_CORES` (4) set the
threads of the checks and of each run.

`make handoff` writes, from the final databases of both levels, each
level's GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF and SDC
by mode into `build/handoff/` (the top's views one OpenROAD session a
corner). It stops before writing anything when a file of the flow is missing
or older than its level's database, reads every view back as its user would
(`scripts/handoff_check.py`), and then writes the power report
(`scripts/power_report.py`, from the checks' activity) and the IR report
(`scripts/ir_report.py`, from both whole sign-off runs, with a picture of
each level's IR map). `make size-table` counts cells, flops and area by unit
from a synthesis that keeps every module.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, integration notes, design review, verification plan, model pages |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `tb/` | top-level testbench, register-file models, clock-gate model for project simulations |
| `model/` | Python reference model and case generator, Murphi models |
| `tests/` | generated cases and the inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by stage, floorplan generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | project checks and CI steps |
| `runs/` | run table, run records, layout picture |
