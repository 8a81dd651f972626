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

The picture is the routed slice's final database (run drt-25, of the mended RTL before its response fields took the registered reset, drawn by
`flow/rseq_slice/layout_image.py`): the five SRAMs in blue, flops in green,
other cells and fill in grey, the M7 supply straps in orange and the port
pins along the south edge. The white box below the tag SRAM's south-west
corner is the placement blockage that keeps the router room there.

![Routed top: four slices in a row over the spine](runs/rseq_top_route.png)

The second picture is the top's final database after one detailed-route
pass (drt-8 of the top, the mended RTL, drawn by `flow/rseq_top/layout_image.tcl`): the four
slices in dark red along the top, and the spine below them as a density map
of its cells, with its register files as the upright boxes.

**The design is not signed off.** This round mended three faults in the
RTL (a `FLUSH` written during the tag clear, hits on lines that share one
context SRAM, register reads cut by a core reset; see
[the record](runs/design_faults.rst)) and built both levels again on it.
The slice's last routed database, drt-25, passes the sign-off's port skew
(30.8 ps at SS against 45.5 ps) but fails its slack, clocks and electrical
checks, run alone: setup -53.0 ps at SS from `core_rst_n` into
`resp_data`, hold -52.7 ps at FF on a scan hop in `u_window.other7`, whose
leaf also gives 148.7 ps of clock-pin slew at TT, and nine data pins over
the slew limit. The RTL now clears the response fields from a registered
reset, the tree step gives clock pins far from their leaf a buffer of their
own, and the ECO takes slow data pins' drivers to a faster threshold. The
slice built again with these reached its tree (cts-17), but its global
route (grt-15) stopped in an incremental reroute at 86 overflowing tiles in
the channel below the tag SRAM, so none of the three has been through a
route. The top was built again from its floorplan on the register files'
own grid (place-48, cts-21, grt-16): setup -123.7 ps after its tree and
-188.0 ps after global route's repair, with 30 overflows, its worst paths
at the victim file's write data and slice 3's responses into the merge,
which need RTL changes. It was not detailed-routed, and its last routed
database is drt-8 (69,502 router violations, setup -359.9 ps). The top's
`ir` check on drt-8 with the new grid rebuilt and each slice at drt-23's
41.5 mW reads VSS 1.4729% and VDD 1.0266%, within the top's 1.8% share.
The larger write-combining buffer takes the slice past its 56% utilization
(58.82% counted at placement), quarter-load power is 40.33% of full load
against 40% (drt-8), and no whole sign-off of the top was run. The top's
figures below that name drt-7 or drt-6 are of the RTL before the mend, as
are the slice's that name drt-22 or earlier. Every miss stands in
`signoff/pending`.

## Targets and results

The figures come from the runs named in the last column, made on the commits
that carry them (the last is this branch's head). Records of the runs are
under `runs/`; figures marked estimate rest on netlists without extracted
parasitics or on the SRAMs' typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C | 909 ps | RTL with the response fields on the registered reset: after the tree and its repairs +4.9 ps, hold +6.0 ps (cts-17); its global route (grt-15) was stopped in an incremental reroute before any timing (open); placed: functional WNS +7.1 ps; clock tree: +4.9 ps, hold -2.1 ps; drt-12 (the tree as built): the sign-off's setup slack +5.0 ps at SS and hold +3.3 ps at FF; drt-13 (the tree mended on a trial global route): global route +5.1 ps, hold +6.1 ps, but the sign-off's extraction gives setup -28.3 ps on a clock-gate enable and hold -4.2 ps at FF on 29 input-port paths (open) | cts-17, grt-15 ([record](runs/design_faults.rst)); place-9 ([record](runs/rseq_slice/drt_corner_room.rst)); drt-12 ([record](runs/rseq_slice/clock_balance.rst)); cts-11, grt-10, drt-13 ([record](runs/rseq_slice/clock_route.rst)) |
| Core clock, top, SS | 909 ps | on the register files' own grid: placed -10.4 ps (place-48), after the tree and its repairs -123.7 ps, TNS -2.99 ns, hold +8.6 ps (cts-21), global route's setup repair -184.5 ps at the victim file's write data, and after its repairs setup -188.0 ps, TNS -59.9 ns, hold -31.0 ps, 30 overflows (grt-16, open); mended RTL with the gate's wake mended: placed +0.2 ps (place-47), after the tree and its repairs -153.1 ps, TNS -31.0 ns, hold +10.0 ps (cts-20), global route's setup repair -190.2 ps at slice 3's responses into the merge, -206.6 ps after it, 32 overflows (grt-15, open); mended RTL: placed 0.0 ps (place-46), after the tree and its repairs -220.3 ps at the root gate's enables and hold -126.5 ps on a scan hop (cts-19), global route -255.5 ps (grt-14), the flow's final report on the routed top -359.9 ps, TNS -81.3 ns, hold -42.7 ps (drt-8, open); RTL before the mend: routed (drt-7) the sign-off's setup -234.0 ps at SS, 2,030 endpoints missing by 83.5 ns in all, hold -53.7 ps at FF (open); after the tree and its repair -96.3 ps (cts-18); on the 59 um spine with drt-22's views: routed (drt-6) the sign-off's setup -156.9 ps at SS, TNS -58.75 ns, hold -30.5 ps at FF (open); placed -2.7 ps (place-44), after the tree and its repair -118.2 ps (functional -88.9 ps, cts-13; with long wires buffered first, cts-14: functional -75.5 ps, TNS -5.1 ns; lockup latches on the slices' clocks, cts-15: -79.3 ps, probe -74.7 ps; cts-16: probe -61.2 ps, not routed), global route of cts-13 -165.6 ps (grt-10) (open); on the 45 um spine, placed, after the setup repair that placement runs: functional WNS 0.0 ps, TNS 0 (place-37 on the slice's drt-18 views; +0.1 ps on the placed slice's views, place-37a), against the -45 ps placement target (met); place-33 -77.5 ps; place-27, which the routed top comes from, -67.4 ps; after place-27's tree and its setup repair -110.6 ps (cts-6); global route -202.3 ps (grt-8); the flow's final report on the routed top -356.3 ps at a victim register file's write data, TNS -668 ns (open) | place-48, cts-21, grt-16, place-47, cts-20, grt-15, place-46, cts-19, grt-14, drt-8 ([record](runs/design_faults.rst)); drt-7, cts-18 ([record](runs/rseq_top/route_drt7.rst)); drt-6 ([record](runs/rseq_top/route_drt6.rst)); cts-15, cts-16 ([record](runs/rseq_top/cts_lockup.rst)); place-44, cts-13, grt-10 ([record](runs/rseq_top/cts_root_gate.rst)); place-37 ([record](runs/rseq_top/place-37.rst)), place-33 ([record](runs/rseq_top/place-33.rst)), place-29 ([record](runs/rseq_top/place_launch_ports.rst)), place-27 ([record](runs/rseq_top/place_repair.rst)); cts-6, grt-8, drt-5 ([record](runs/rseq_top/route_current_outline.rst)) |
| Slice detailed route | no violations | drt-25 (mended RTL, new tree): 11 after five passes, 3 after the ECO's two reroute rounds, none in the sign-off's routing check (open); drt-23: 22 and 13; drt-13: five passes, 16,394 to 10; the ECO's reroute went 136, 19, 9, 0, so the router's own report is clean; the sign-off's routing and LVS checks pass (drt-12 left one M4 spacing in the router's report) | drt-25, drt-23 ([record](runs/design_faults.rst)); drt-13 ([record](runs/rseq_slice/clock_route.rst)), drt-12 ([record](runs/rseq_slice/clock_balance.rst)) |
| Slice, routed | timing met at SS and FF | RTL with the response fields on the registered reset: not routed, its global route (grt-15) stopped at 86 overflowing tiles below the tag SRAM (open); drt-25 (mended RTL, SRAM feeds hung in the port rounds): the sign-off's setup -53.0 ps at SS (core_rst_n into resp_data, 83 endpoints), hold -52.7 ps at FF (a scan hop in u_window.other7, 22 endpoints), open; drt-23: the sign-off's setup -32.9 ps at SS (core_rst_n into the miss entries, 108 endpoints), hold -21.3 ps at FF (13 endpoints), open; drt-22 (the RTL before the mend): setup +1.0 ps at SS, hold +4.2 ps in the sign-off's extraction (met; whole run SIGNOFF PASS); drt-21 +12.6 ps and +3.6 ps; on the frozen RTL drt-18 +3.9 ps and +5.7 ps | grt-15, drt-25, drt-23 ([record](runs/design_faults.rst)); drt-22, drt-21, drt-18 ([record](runs/rseq_slice/runs.rst)) |
| Top clock tree | balanced to the slices' views | drt-7 (tree of cts-18) at sign-off: port skew 109.4 ps at SS, 346 of 732 port registers more than 45.5 ps from the mean; clock-pin slew 154.5 ps at TT on 37 of 10,868 pins (open); cts-18, the tree's own reading at SS with placement's estimate: 7 of 733 port registers more than 45.5 ps from the mean (worst 75.2 ps), 4 of 11,226 clock sink pins over 60 ps (worst 77.3 ps), after far sinks got buffers of their own; drt-6 (tree of cts-15) at sign-off: 27 of 732 port registers more than 45.5 ps from the mean, worst 95.0 ps at SS; clock-pin slew 177.9 ps at TT on 112 of 10,868 pins (open); cts-13 on drt-22's views: each slice's flops within 1.8 to 12.0 ps of the top's mean (670.5 ps at SS), the top's flops spread 204.4 ps; cts-6 on the old floorplan: 195.5 ps spread | drt-7, cts-18 ([record](runs/rseq_top/route_drt7.rst)); drt-6 ([record](runs/rseq_top/route_drt6.rst)), cts-13 ([record](runs/rseq_top/cts_root_gate.rst)), cts-6 ([record](runs/rseq_top/route_current_outline.rst)) |
| Top global route | no overflow | grt-16 (register-file grid, on cts-21): 30 overflows (open); grt-15 (on cts-20): 32; grt-14 (mended RTL, on cts-19): 42 overflows, all horizontal, setup -255.5 ps after its repair (open); grt-13 (on cts-18, with M2 to M5 giving up 35%, 30%, 10% and 5% of their tracks): 22 overflows after its five rounds, setup -161.0 ps and hold -21.0 ps after its repairs (open); grt-12 (on cts-17): 24 overflows, -147.4 ps and -14.3 ps; grt-11 (on cts-15): no overflow on any layer (M2 30.3%, M4 27.5%, M6 19.4% of the adjusted tracks used), hold +10.0 ps after its repair, setup -111.1 ps (open); grt-10 (on cts-13) -165.6 ps; on the 45 um spine grt-8 left 40 overflows | grt-16, grt-15, grt-14 ([record](runs/design_faults.rst)); grt-13, grt-12 ([record](runs/rseq_top/route_drt7.rst)), grt-11 ([record](runs/rseq_top/cts_lockup.rst)), grt-10 ([record](runs/rseq_top/cts_root_gate.rst)), grt-8 ([record](runs/rseq_top/route_current_outline.rst)) |
| Top detailed route | no violations | drt-8 (mended RTL, on grt-14 with its 42 overflows): 69,502 violations after one pass on 8 threads (2 h 34 min, 33.0 GB), no reroute (open); drt-7 (place-45, cts-18, grt-13): 76,437 violations after one pass on 14 threads (43 min, 33.7 GB), half of those listed within 80 um of the gap between slices 1 and 2 (open); drt-6 on the 59 um spine: 74,688 violations after the first pass and 26,606 after the second, on 12 threads (1 h 33 min, 37.2 GB); no later pass or reroute (open); drt-5 on the 45 um spine: 75,546 after one pass (2 h 11 min) | drt-8 ([record](runs/design_faults.rst)); drt-7 ([record](runs/rseq_top/route_drt7.rst)); drt-6 ([record](runs/rseq_top/route_drt6.rst)), drt-5 ([record](runs/rseq_top/route_current_outline.rst)) |
| Hit throughput | one header per cycle (100%) | 100.00% on the workload's random keys (met); 999 of 999 on 32 lines of one slice in sets 4 and 8 apart, every result 10 cycles after its header (met); 49.85% on 32 lines that share one context SRAM (same way, same SRAM rotation), results up to 44 cycles after their headers, no retries (open, pending row) | bench `+test=workload`, `+test=limits` (same_sram) |
| Hit latency, no contention | at most 12 cycles | 10 cycles | bench `+test=workload` |
| Full load, 10% misses | one header per cycle | 98.34% of offered headers on the bench's seed, 94.20% to 98.54% over seeds 1 to 10, two seeds under the bench's 95% (open; the 40 miss entries, [record](runs/miss_entries.rst)) | bench `+test=workload` on the committed RTL |
| Sustained miss interval per slice | one new miss per 31 cycles (32 entries) | 28.0 cycles sustained, measured once all 40 miss entries have been in use for a fetch latency (met); 42.7 at full load, where fewer misses are offered | bench `+test=limits`, `+test=workload` |
| SRAM accesses per hit header | at most 3 | 3.000 | `scripts/sram_accesses.py` on the RTL |
| Slice utilization | 56% | 57.46% placed, 58.82% counted with the floorplan's 5% growth (mended RTL with the response fields on the registered reset, open, pending row); 57.33% and 58.68% before that change; before the mend 56.88% routed, fill and decap left out (drt-22) | `scripts/check_floorplan.py` on the placement of commit 3e9050f (CI) and of 57ccdb0; drt-22, `make check-outline` |
| Slice outline | about 2:1, ports on the long south edge | core 215.03 x 107.73 um, die 217.19 x 109.89 um (1.98:1), 389 signal pins on the south edge | drt-22, `make check-outline` |
| Channels between slices | at most 10 um | 7.98 to 8.03 um on the routed top | drt-6 of the top, `make check-outline` |
| SLVT cells per level | at most 28% | slice 7.81% (drt-22), top 0% (drt-6) on the final netlists | `make check-vt_share` |
| Flops behind clock gates | at least 90% | 99.92% of the unit (top 10,804 of 10,836, each slice 6,828 of 6,828) on the final netlists | drt-22, drt-6 of the top, `make check-gated_flops` |
| Idle power | at most 15% of full load | mended RTL: 7.17% on drt-8 with drt-23 (met); 8.32% on drt-7 with drt-22 (met); 7.35% on drt-6 with drt-22, the routed netlists of the RTL before the mend with their SPEF (met); 12.16% on those of the frozen RTL | `make check-power_ratios` on drt-8 with drt-23 ([record](runs/design_faults.rst)); on drt-7 with drt-22 ([record](runs/rseq_top/route_drt7.rst)); on drt-6 of the top with the slice's drt-22 ([record](runs/rseq_top/route_drt6.rst)); on drt-5 with drt-12 ([record](runs/power_by_unit.rst)) |
| One header per four cycles | at most 40% of full load | mended RTL: 40.33% on drt-8 with drt-23 (open); 41.69% on drt-7 with drt-22 (open); 40.84% on drt-6 with drt-22, the routed netlists of the RTL before the mend with their SPEF (open); 46.17% on those of the frozen RTL; the estimate without parasitics on cts-13 with drt-22 had given 42.85% | `make check-power_ratios` on drt-8 with drt-23 ([record](runs/design_faults.rst)); on drt-7 with drt-22 ([record](runs/rseq_top/route_drt7.rst)); on drt-6 with drt-22 ([record](runs/rseq_top/route_drt6.rst)); cts-13 ([record](runs/rseq_top/cts_root_gate.rst)); [the record of RTL changes](runs/rtl_freeze.rst) |
| Flat timing of the unit | no negative slack in either mode at SS and FF | mended RTL, routed netlists with SPEF (drt-8 with drt-23): func setup -359.9 ps at SS (TNS -85.8 ns), func hold -2.4 ps at SS and -42.7 ps at FF, shift met (hold +17.0 ps at SS, +2.8 ps at FF) (open); before the mend (drt-7 with drt-22): func setup -234.0 ps at SS, func hold -34.4 ps at SS and -57.0 ps at FF, shift hold -15.4 ps at FF (open); drt-6 with drt-22: func setup -169.2 ps at SS, hold -3.2 ps at SS and -30.5 ps at FF, shift hold -27.9 ps at FF (open); drt-5 with drt-12: -356.3 ps, -99.0 ps, -82.1 ps | `make check-flat_timing` on drt-8 ([record](runs/design_faults.rst)), drt-7 ([record](runs/rseq_top/route_drt7.rst)) and drt-6 ([record](runs/rseq_top/route_drt6.rst)) |
| Static IR drop | 0.6% slice, 1.8% top at full load; 2.4% per rail together | register-file grid (flow/rseq_top/pdn.tcl, built by the flow up to global route in grt-16, not routed): the top's ir check on drt-8 with only its grid rebuilt and each slice at drt-23's 41.5163 mW reads VSS 1.4729% (10.3 mV, at slice 3's pins) and VDD 1.0266% (7.19 mV), sums with drt-23 2.011% and 1.455% (estimate, open until the new grid is routed); with the slices at 0 the same run reads 1.3956% and 1.026%; mended RTL: slice drt-23 VDD 0.428%, VSS 0.538% at sign-off (met, fed under the top's straps); the top's ir check fed at the bump pads on drt-8: VSS 2.581% (18.1 mV) and VDD 1.95% (13.6 mV) at the victim register file u_victims.g_low[0], both over the top's 1.8% share, sums with drt-23 3.119% (VSS, over 2.4%) and 2.378% (VDD) (open, pending row top_ir_at_bumps); the placement estimate fed at the pads on place-46 gives VSS 3.9 mV (0.62%) at a victim register file and 7.3 mV at slice 3's pins, VDD 3.0 mV, and puts the pad-fed VSS drop about 40% above the strap-fed one; fed along the whole M9 straps, top VSS 1.868% (13.1 mV) at the victim register file u_victims.g_low[0] on drt-7, VDD within its share (open); sums per rail with drt-22 2.081% and 2.399% against 2.4%, strap-fed (met on that feed only); slice VDD 0.427%, VSS 0.531% at sign-off (drt-22); top VDD 1.653%, VSS 1.868% at a victim register file (drt-6; VSS over the top's share, open); sums per rail 2.080% and 2.399% against 2.4% (met); drt-5 of the top: 2.38% and 2.29%, sums 2.829% and 2.841% | drt-8 with the register-file grid, with and without slice power, and drt-8, `signoff run --only ir` ([record](runs/design_faults.rst)); drt-7 sign-off run ([record](runs/rseq_top/route_drt7.rst)); drt-22 and drt-6 sign-off runs, `make check-ir_drop` ([record](runs/rseq_top/route_drt6.rst)) |
| Scan chains | 8 per slice, 8 + 1 at the top | slice: 8 chains, 6,825 of 6,825 scan flops shift on its final netlist; whole unit on the routed netlists: 9 chains with lockup latches between slices, 37,967 of 37,967 scan flops shift as traced | `make check-scan_shift` on drt-5 of the top with drt-12 slices |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels; top 29 of 30 and 20 of 20, slice 28 of 30 (one more proved equivalent by the command) and 19 of 20; the survivors are listed as equivalent in the verification plan | `make bench-slice`, `make bench-top` on commit 0a9d3e8 |
| Cells, synthesized | ceilings 44,000 slice and 34,000 top (plan 22,000 and 17,000) | mended RTL (57ccdb0): slice 40,904; top 49,183, over its 34,000 ceiling but under the 1.5 times the size check allows (open); before: slice 37,025 (drt-9), top 46,821 | flow synthesis (drt-23 and place-46) |
| Sign-off | `signoff` PASS at every level | RTL with the response fields on the registered reset: not routed (open); mended RTL: slice drt-25, `--only slack,clocks,electrical,routing`: SIGNOFF FAIL, routing passes, port skew passes (30.8 ps at SS), failed slack (setup -53.0 ps, hold -52.7 ps), clocks (clock-pin slew 148.7 ps at TT on 23 pins) and electrical (9 data pins up to 337.8 ps of slew at SS and FF), no whole run (open); slice, whole run on drt-23: SIGNOFF FAIL, 26 checks passed, failed slack (setup -32.9 ps, hold -21.3 ps) and clocks (port skew 65.5 ps at SS, clock-pin slew 109.6 ps at TT), also with `--record`; three trials of a second ECO on drt-23 and one on drt-25 (its clock-slew step alone, which left the worst leaf at 151.8 ps at SS) were not taken to sign-off ([record](runs/rseq_slice/close_eco.rst)); top routed once (drt-8) but far from closure, only its `ir` check run (fails, see IR) (open); RTL before the mend: slice, whole run on drt-22: SIGNOFF PASS, 28 checks passed (setup +1.0 ps, hold +4.2 ps, port skew 28.7 ps at SS); drt-21: FAIL, port skew 60.0 ps; drt-20: FAIL, slack -4.9 ps; drt-19: FAIL, slack -5.9 ps and port skew 61.7 ps; on the frozen RTL, drt-18: SIGNOFF PASS, 27 checks passed (setup +3.9 ps, hold +5.7 ps); drt-16 before it: 25 passed, open slack (setup -1.6 ps on 2 endpoints); drt-13: setup -28.3 ps, hold -4.2 ps, clock-pin slew 138.7 ps; top, run on drt-7 with `rtl`, `equiv`, `gatesim`, the bench and `record` left out: SIGNOFF FAIL, 14 passed, failed slack (setup -234.0 ps, hold -53.7 ps), electrical (842 data-net pins over the slew limit), clocks (port skew 109.4 ps), placement (taps), routing, DRC, LVS (1,708 shorts), IR (VSS 1.868%) and goals (no bench figures); crossings and macros pass (open); whole run on drt-6: FAIL, 20 passed, failed slack (setup -156.9 ps, hold -30.5 ps), electrical (test_mode's net, 30.3 ns), clocks (port skew 95.0 ps, clock-pin slew 177.9 ps), routing, DRC, LVS (689 shorts), IR (VSS 1.868%), crossings (core_rst_n into u_fetch.fetch_started) and macros (an older slice abstract) (open); drt-5: FAIL, 17 passed, failed slack (setup -356.3 ps), electrical (slews up to 18.6 ns), clocks (port skew 106.3 ps, clock-pin slew 574 ps), routing, DRC, LVS (1,507 shorts), IR (2.38%), gatesim (a slice assertion from all-ones starts), equiv and rtl (the slices' scan inputs; rtl also 1,714 register next states), macros, levels and record (open) | drt-7 of the top ([record](runs/rseq_top/route_drt7.rst)); drt-22, drt-21, drt-20, drt-19, drt-18 and drt-16 ([record](runs/rseq_slice/runs.rst)), drt-13 ([record](runs/rseq_slice/clock_route.rst)); drt-6 of the top ([record](runs/rseq_top/route_drt6.rst)), drt-5 ([record](runs/rseq_top/signoff_drt5.rst)) |

The slice is larger than planned because the miss entries (40 of them, set
by the full-load rate) and the write-combining buffer are flops. The flow
now sizes the core for the routed slice (standard cells counted 5% larger
than the synthesized estimate): core 215.03 x 107.73 um, die
217.19 x 109.89 um, and the routed slice (drt-9) fills 56.07% of it. Four
slices with 8 um channels take 898.56 um of the top's die width against the
plan's 830.

## Status

RTL freeze is declared at the commit that adds
[runs/rtl_freeze.rst](runs/rtl_freeze.rst); every later RTL change is listed
there with its reason.

Closed: the specification and its review table (with the closure plan's
findings), the reference model and its generated cases, the Murphi models
(the message model now takes the fetch's requeue), the RTL of every unit,
the self-checking testbench (twelve runs, all passing, with coverage and
mutants at both levels), constraints by mode for both levels, the slice flow
to a routed database, GDS and views, the top flow to placement on the new
floorplan, the project's own checks with their make targets, the hand-off
scripts (`make handoff`; run on the routed slice, not yet on a routed top),
and the measurement of every clock gate's open share
(`scripts/gate_activity.py`, [runs/power_by_unit.rst](runs/power_by_unit.rst)).

Closed earlier: the slice's whole sign-off on the RTL before the mend
(drt-22, SIGNOFF PASS).

Open: the slice's timing, clock-pin slew and data-pin slew (drt-25,
`--only` run FAIL; its port skew passes), whose mends in the RTL, the tree
step and the ECO have not been routed (grt-15 stopped at 86 overflowing
tiles below the tag SRAM); the top's timing after its tree (cts-21:
-123.7 ps; grt-16's repair -184.5 ps at the victim file's write data, with
slice 3's responses into the merge also needing RTL), its 30 global-route
overflows, port-register skew and clock-pin slew, its detailed route on the
register-file grid and its sign-off; the power ratio at one header per four
cycles (40.33% on drt-8) and the IR sum and flat timing on routed netlists
of this RTL; the full-load rate on two of ten seeds (the 40 miss entries);
the 1.0 release.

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
by `signoff run --record` (the last are the whole runs on the slice's drt-23
and the top's drt-6) and never edited by hand.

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
