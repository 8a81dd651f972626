Three design faults mended, both levels built again (slice cts-12 to grt-15, top place-46 to grt-16)
====================================================================================================

Three faults were shown at the unit's ports on the RTL of commit ab2153f.
Each is mended at its cause in the RTL, with a bench test that fails on the
old RTL and passes on the new.

FLUSH during the tag clear
--------------------------

A ``FLUSH`` write performed inside the tag clear after a core reset (written
in the first register cycle after power-up, or pending when a core reset
cut the access) started the flush walk as soon as the unit looked quiet for
16 cycles. The quiet flag left out the tag clear, and the hold that keeps
headers back during the clear does not stop flush or fill operations. The
walk then read tag words that the clear had not reached and evicted every
way that such a word marked valid. In the bench the slice assertions
``!(valid3 && clear_busy)`` and ``!(read3 && (write5 || clear_busy))`` fired
about 60 core cycles after the release. The dispatch now sends no fill or
flush operation while the slices clear, and the drain before the walk waits
for the clear to end. A flush written at power-up then takes about 2,900
core cycles to walk the empty cache and writes nothing back.

Hits on lines that share one context SRAM
-----------------------------------------

Way w of set s lived in context SRAM (w + s) mod 4, so 32 lines in way 0 of
sets 4 apart all read one SRAM. The write-combining buffer only writes in a
cycle without a read, so it filled, the hold reached the dispatch too late,
and the headers already on their way were retried. Each retry stopped the
slice until a resumed header came back. The SRAM is now (w + r) mod 4 with
r the XOR of the set's four bit pairs, which spreads sets a power of two
apart. The buffer has 12 entries with the hold at 6. The hold reaches five
more new headers at cycle 5, so the count tops out at 11 and nothing is
retried for room (an RTL assertion checks it). Lines that still share one
SRAM under the rotation run at the port's single-port rate.

.. list-table:: One header a cycle over 32 lines of slice 1, 1,000 headers
   :header-rows: 1

   * - Lines
     - ab2153f
     - Mended
   * - way 0, sets 4 apart
     - 269 of 999 taken, results up to 90 cycles late, 866 retries
     - 999 of 999, every result at 10 cycles, no retry
   * - way 0, sets 8 apart
     - 269 of 999, 90 cycles, 866 retries
     - 999 of 999, 10 cycles, no retry
   * - way 0, 32 sets with r = 1 (one SRAM after the mend)
     - 999 of 999 (these spread under the old mapping)
     - 49.85%, results up to 44 cycles after their headers, no retry

The last row misses the requirement of one header a cycle and 12 cycles
(pending row ``hit_throughput_shared_sram``).

Register reads cut by a core reset
----------------------------------

``csr_regs`` cleared its read data with the core reset while the register
side of the bridge, having already seen the acknowledge, took the data two
register edges later, so a read of ``ID`` returned 0. A core reset also
cleared the bridge's acknowledge, so a request still high after the reset
was performed a second time. The read data now change only with an access,
and the acknowledge falls only when the synchronized request falls, also
during a core reset. In a sweep of the reset's start over 0 to 59.5 ns
after ``csr_req`` (0.5 ns steps), 58 of 240 reads returned 0 on ab2153f and
none on the mended RTL.

Bench figures
-------------

The whole bench of both levels (``signoff run --only
lock,design,bench,coverage,mutants``) passes on the mended RTL. Every figure
of the 12 runs is unchanged except these.

==========================================  ===========  ===============
Figure                                      ab2153f      mended
==========================================  ===========  ===============
``miss_saturated_interval_cycles``          20.5         (removed)
``miss_sustained_interval_cycles``          (none)       28.0
``same_sram_step4_taken_pct``               26.9 (fail)  100.00
``same_sram_shared_taken_pct``              (none)       49.85
``cycles`` of ``flush``                     102,308      141,340
``cycles`` of ``csr``                       20,317       108,689
==========================================  ===========  ===============

The sustained interval is measured over two fetch latencies, from one fetch
latency after slice 0's 40th read address, while new keys arrive without a
break and every fetch takes 1,000 cycles.

Mutants: the top's one survivor is ``context_fetch.sv`` line 112
(``queue_count[s] - 1`` bit 2 stuck at 0). The slice's survivors are two
mutants in ``context_store.sv`` (lines 85 and 87, the replacement state's
clear, among them ``!clear_busy`` stuck at 1) and one control mutant in
``miss_status.sv`` line 353. No test was added for them in this round.

Slice layout
------------

cts-12 was the first build of the mended RTL from synthesis (8 threads). Its
clock tree's repair stalled at -109.8 ps into a context SRAM's write data:
the cycle-8 insert gated the 12-way entry select before its 128-bit AND-OR
chain. The drain's entry select now starts from the entry flops and the
insert's data joins at the last mux, which is the same function. cts-12 was
stopped. The second build (10 threads) reads -9.1 ps at placement, on the
core reset port's path, and +5.1 ps setup and +5.9 ps hold after its clock
tree (cts-13). Its global route (grt-12) reads the context SRAMs' write
enable and write data at -64.8 ps on the global route's wires, and its setup
repair had brought that to -37.1 ps (TNS -2.5 ns, worst at
``u_misses.state[55]``) after 1,790 iterations and was still running when
the session ended, so detailed routing and sign-off were not reached.

========  ====================  ======  ======  =====
run       stage                 WNS     TNS     hold
========  ====================  ======  ======  =====
cts-12    clock tree, stopped   -109.8  -5452   n/a
cts-13    clock tree            +5.1    0       +5.9
grt-12    global route, repair  -37.1   -2534   n/a
========  ====================  ======  ======  =====

Synthesis of the mended slice has 40,904 cells and 7,401 flops against
37,009 and 6,828 on ab2153f, the four buffer entries taking 572 of the flops.
The floorplan check reads 57.33% placed and 58.68% with the 5% growth it
allows for the tree and repair, against 56% within one point on the outline
fixed at freeze (pending row ``slice_utilization``).

SRAM clocks after the trial global route (cts-14)
-------------------------------------------------

The paths that grt-12 could not mend all end at the context SRAMs' enables,
addresses and write data at cycle 5, and the SRAMs' clocks turned out to be
far earlier than planned. ``cts_post.tcl`` hangs each SRAM clock 50 ps
(``SRAM_CLOCK_LEAD``) ahead of the mean register arrival, but
``clock_route.tcl`` then takes delay stages out above late port registers,
and an SRAM hung below such a stage moves with it. On cts-13's tree, timed on
the trial route's wires, the five SRAM clocks stood 53.7 to 103.6 ps ahead of
the mean, and the placement estimate on that database read -59.0 ps into
``u_contexts.g_sram[2]`` (``tag5`` through the tag compare and the read
select to ``ce_in``). The read paths out of the same SRAMs kept 208 ps or
more, so the lead buys nothing there.

The SRAM feeds are now chosen once more at the end of ``clock_route.tcl``,
on the route's wires, by the procedure of ``cts_post.tcl`` (moved to
``clock_procs.tcl``), with a third pass that keeps whichever choice came
nearer. cts-14 is that step run again on cts-13's tree (``4_1_cts.odb``, the
same step that ``make`` runs, here started by hand on 6 threads):

=========================  ================  ===============
SRAM clock ahead of mean   cts-13            cts-14
=========================  ================  ===============
``g_sram[0]``              90.9 ps           47.7 ps
``g_sram[1]``              71.5 ps           59.6 ps
``g_sram[2]``              86.2 ps           47.5 ps
``g_sram[3]``              53.7 ps           32.9 ps
tag SRAM                   103.6 ps          22.4 ps
=========================  ================  ===============

The first trial of the step hung the tag SRAM on another SRAM's feed buffer
(the search walked into the new feed buffers' nets), and its second pass
missed by up to 62 ps. Both were mended before cts-14.

Global route, detailed route and ECO (grt-13, drt-23)
-----------------------------------------------------

grt-13's setup repair started at -245.1 ps after the slew repair and reached
its 15 ps margin in 1,200 iterations, where grt-12's had stalled at -37.1 ps.
Its hold repair then found 1,296 endpoints, the worst -111.1 ps at FF into
``fill_context`` from ``fill_buffer``, whose clock gates sit 94 ps apart at
FF in this tree (77 ps on cts-13; cts-14 hung ``g_sram[0]`` on the net of
the delay stage above ``fill_context``'s gate, which made it 14 ps later).
The hold repair left -25.8 ps and put hold buffers on setup-critical paths,
among them four on ``fill_data`` into ``fill_beat_data`` and three on the
tag compare into ``tag5``, so global route's final report read setup
-85.3 ps. The slice was routed anyway, to get a sign-off reading of the
mended RTL and views for the top.

drt-23's five passes left 22 violations. The ECO stopped once on a pin
without an access point (``u_misses.entry_tag[239]``) and ran again with
that net, and its reroute left 13 violations after two rounds. Its 1,384
threshold swaps on extracted wires ended at setup -7.7 ps and hold -21.3 ps.

=======  ===============================  =======  =======  ======  =====
run      stage                            WNS      TNS      hold    DRC
=======  ===============================  =======  =======  ======  =====
cts-14   SRAM clocks hung again           n/a      n/a      n/a     n/a
grt-13   global route, both repairs       -85.3    n/a      -25.8   n/a
drt-23   ECO, extracted wires             -7.7     n/a      -21.3   13
=======  ===============================  =======  =======  ======  =====

The whole sign-off run on drt-23 (``signoff run signoff/rseq_slice.toml -j
6``) ended SIGNOFF FAIL with 26 checks passed, among them routing, DRC, LVS,
IR (VDD 0.428%, VSS 0.538%), bench, gate-level simulation, coverage and
mutants. It failed three::

  fail setup/func/SS: -0.032908 ns (at least 0), core_rst_n to
    u_misses.replay_pick[25]$_DFFE_PP_/D; 108 of 15701 endpoints miss
  fail hold/func/FF: -0.021331 ns (at least 0), u_misses.entry_tag[273]$_DFFE_PP_/QN
    to u_misses.match5[9]$_DFFE_PP_/D; 13 of 15701 endpoints miss
  fail port_skew/func/SS/core_clk: 0.065539 ns (at most 0.04545); 137 of 772
    port registers over
  fail slew/func/TT: 109.62 ps (at most 60), u_contexts.lru_way5[1]$_DFFE_PP_/CLK;
    25 of 7401 pins over
  fail listed: 10 figures are not in runs/signoff.csv (record)

The record failure is of ``runs/signoff.csv``, which held drt-22's figures;
a second whole run with ``--record`` (8 threads) wrote drt-23's and failed
only slack and clocks, with the same figures. The port skew and the
clock-pin slew come from the same tree as the hold misses. The worst setup
path runs from the core reset port into the miss entries, which placement
had also read as its worst (-9.1 ps).

Top (place-46, cts-19, grt-14)
------------------------------

The top was built again from synthesis on the mended RTL, against views of
the slice written after cts-13's tree (``make slice-cts-views``), 8 threads.
Placement's own repair ends at functional WNS 0.0 ps with 69.2% of the core
used. After the tree and its repairs (cts-19) setup reads -220.3 ps at the
root gate's enables (``u_top_gate.u_icg_5/ENA``, from the core reset's
synchronizer) and hold -126.5 ps on a scan hop into ``u_ingress``, against
-96.3 ps and +9.8 ps on cts-18. grt-14 left 42 overflows, all on
horizontal layers, and its setup repair ended at -255.5 ps with 463 endpoints
missing. Its hold repair brought hold to +7.6 ps, after which setup read
-255.5 ps and TNS -17.1 ns.

The placement IR estimate (``make top-ir``, fed at the 72 VDD and 54 VSS
pads) on place-46 gives VSS 3.9 mV (0.62%, 0.78% at 1.25 times the load) at
``u_victims.g_low[0]`` and 7.3 mV at slice 3's pins, and VDD 3.0 mV. These
are close to its reading on the RTL before the mend (VSS 4.06 mV at the same
register file). The top's ``ir`` check on the routed top is below.

Second ECO trials on the slice
------------------------------

Three trials of a second ECO on drt-23's routed database, meant to mend
the sign-off misses without a new clock tree, are recorded in
``rseq_slice/close_eco.rst``. Each read better before its reroute than
after it (the third, with setup and hold edits only, ended at setup
-53.5 ps and hold +4.1 ps on its extraction), so no result was taken
further and the slice stays drt-23.

Top detailed route (drt-8)
--------------------------

grt-14 was detailed-routed as it stood, with its 42 overflows and setup
-255.5 ps, to get a routed top of the mended RTL for the pad-fed ``ir``
check, flat timing and the power ratios. The router's one pass (8 threads,
2 h 34 min, 33.0 GB) ended with 69,502 violations (drt-7: 76,437). The
flow's final report reads setup -359.9 ps and TNS -81.3 ns at SS, hold
-42.7 ps on a scan hop into ``u_dispatch.slot_valid[3]``. The top was built
on the slice views of cts-13 and is timed here with them; the checks below
read the slice's drt-23 netlist and SPEF.

The failing setup paths on grt-14, grouped by start and end (global route's
wires, SS): the root gate's enables from the core reset synchronizer through
the register bridge's ``access`` term (-255.5 ps; the synchronizer's flop is
clocked at 825 ps, the gate copies at about 410 ps); the victim register
file's write data from ``u_merge.evict_low_q`` (-232.6 ps; the key bits
pass the inverse hash, five XNOR levels, and 235 um of wire, 898 ps in all,
so they miss by about 70 ps even with ideal clocks; the launching flop is
clocked 40 ps after the mean and the file's write clock 68 ps before it);
slice 3's ``core_rst_n`` from ``u_dispatch.slice_rst_n``
(-162.7 ps); the replay gates' enables from ``u_inflight.replay_alloc_valid``
(-132.5 ps); slice 0's ``resp_id`` into the merge (-85.6 ps) and
``res_out_ready`` into the result register (-61.8 ps, 64 endpoints). The
tree's mean insertion is 722 ps at SS with 469 ps between its earliest and
latest flop, and the root gates sit about 300 ps ahead of the flops that
feed their enables.

On drt-8 (with the slice's drt-23 netlist and SPEF):

* The top's ``ir`` check, fed at the 864 VSS and 648 VDD points under the
  bump pads (``signoff run signoff/rseq_top.toml --only ir -j 4``, 26 min):
  VSS 2.581% (18.1 mV) and VDD 1.95% (13.6 mV), both at the victim
  register file ``u_victims.g_low[0]``, against the top's 1.8% share. With
  the slice's drt-23 (VSS 0.538%, VDD 0.428%) the sums are 3.119% and 2.378%
  against 2.4%. The placement estimate on place-46 had put the pad-fed VSS
  drop near 2.6%.
* ``make check-flat_timing``: func setup -359.9 ps at SS (TNS -85.8 ns),
  func hold -2.4 ps at SS and -42.7 ps at FF; shift hold +17.0 ps at SS and
  +2.8 ps at FF.
* ``make check-power_ratios`` (TT): idle 7.17% and one header per four
  cycles 40.33% of full load (49.9 mW of standard cells at full load),
  against 15% and 40%.

Not run on drt-8: a top sign-off beyond its ``ir`` check and a reroute of
the top's violations.

Slice clock tree with the SRAM feeds in the port rounds (cts-15, cts-16, grt-14, drt-25)
----------------------------------------------------------------------------------------

We traced drt-23's port skew to the SRAM feeds. ``clock_route.tcl`` brought
the port registers within 25 ps of the mean on the trial route and only then
hung the five SRAM feeds again, on whichever tree nets gave each SRAM its
lead. Two of them landed on ``delaynet_59`` and ``delaynet_60``, the delay
stages above the result-data registers' gate, and their long input wires
made those registers 31 ps later: on grt-13's wires ``resp_data[1]`` read
+74.6 ps about the mean, and +43.1 ps with the feeds disconnected. The
step now hangs the SRAMs at the start of every round and measures after
that, an early port register gets one BUFx2 for each 18 ps it lies beyond
half the target, and a feed's net whose sinks read over 70 ps at SS gets a
stronger driver (cts-15, the same step without that last part, had put two
feeds on ``clknet_leaf_1_clk`` and left the clock gate ``_71978_`` at
111.8 ps).

The tree step itself ran again unchanged (``do-cts``, 19 min), then the
new step (cts-16, 6 threads, 15 min for 8 rounds):

===========  ===============================  ==========================
run          port registers about the mean    worst clock pin, SS
===========  ===============================  ==========================
drt-23's     -27.2 to +29.9 ps (12 rounds)    97.0 ps, before the rounds
cts-15       -33.4 to +33.3 ps (12 rounds)    111.8 ps
cts-16       -25.0 to +20.8 ps (8 rounds)     66.3 ps
===========  ===============================  ==========================

grt-14's setup repair began at -342.8 ps (SRAM 2's enable) and reached
-14.0 ps, and its hold repair then stalled at -64.7 ps on a scan hop into
``u_window.other7[35]``, leaving the flow's final slack at -67.4 ps. As on
grt-13, that slack sits on ``fill_data`` into ``fill_beat_data``, where the
hold repair put four BUFx2 on the input path (about 300 ps). drt-25 (8
threads, 32 min) left 11 violations, the ECO's reroute 3 (two rounds on
the same net, V5 cut spacing on ``net6274``). Its threshold swaps now time
the committed constraints read again against the routed tree; on that
extraction setup read -116.5 ps and hold -61.6 ps before the swaps, and
-49.6 ps and -52.7 ps after 2,037 of them.

``signoff run signoff/rseq_slice.toml --only slack,clocks,electrical,routing
-j 4`` on drt-25 (no whole run was made):

==========================  =========================  =========================
item                        drt-23 (whole run)         drt-25
==========================  =========================  =========================
setup, SS                   -32.9 ps, 108 endpoints    -53.0 ps, 83 endpoints
hold, FF                    -21.3 ps, 13 endpoints     -52.7 ps, 22 endpoints
port skew, SS               65.5 ps (fail)             30.8 ps (pass)
clock-pin slew, TT          109.6 ps, 25 pins          148.7 ps, 23 pins
data-pin slew, SS and FF    pass                       9 pins, up to 337.8 ps
routing                     pass                       pass
==========================  =========================  =========================

From that run's log::

  PASS  routing      6 of 6 items passed, 529 s
  FAIL  electrical   9 of 13 items passed, 550 s
          fail slew/func/SS: 9 pins over; worst _58717_/A1 0.3378 ns (at most 0.32)
  FAIL  slack        31 of 36 items passed, 551 s
          fail setup/func/SS: -0.052952 ns (at least 0), core_rst_n to
            resp_data[42]$_DFFE_PP_/D; 83 of 15701 endpoints miss, by 2.395 ns in all
          fail hold/func/FF: -0.052694 ns (at least 0), u_window.other7[31]$_DFFE_PP_/QN
            to u_window.other7[35]$_DFFE_PP_/SI; 22 of 15701 endpoints miss
  FAIL  clocks       8 of 10 items passed, 955 s
          fail slew/func/TT: 148.72 ps (at most 60), u_window.other7[39]$_DFFE_PP_/CLK;
            23 of 7401 pins over

The port skew is mended at all three corners (25.7 ps at TT, 23.5 ps at
FF). The rest is not. The worst setup path runs from ``core_rst_n`` into
``resp_data[42]``, the input budget counted from the mean, as on drt-23. The
hold miss and the worst clock-pin slew are in one place. A probe on drt-25
with the sign-off's SS extraction finds the leaf ``clkbuf_leaf_7__38489_``
(a BUFx12f at x 120.6 um, y 34.0 um) driving 27 flops within 8 um of it and
three more, ``u_window.other7[13]``, ``[35]`` and ``[39]``, about 29 um to
its west (27.0 fF of wire on the net). Those three read 148.7 ps of clock
slew at TT, where the trial route had read every clock pin under 66.3 ps at
SS, and ``other7[35]`` is the hold miss's capture flop. The slice's tree
step has no far-sink buffer of the kind that the top's has
(``clock_far_sinks.tcl``); on drt-23 a trial ECO's log had named the
same leaf as driving three pins over its slew target. It was not mended in this
round.
The nine data pins over 320 ps of slew at SS and FF were not traced either.
The build now holds drt-25, which the committed flow makes; drt-23 came from
the flow before these changes.

Top rebuilt with the gate's wake mended (place-47, cts-20, grt-15)
------------------------------------------------------------------

The RTL now wakes the root gate on the register bridge's pending request,
without the core reset, which had brought the reset synchronizer's buffer
tree into the gate's enable. The top was built again from synthesis on
slice cts-13's views, 8 threads. Placement's own repair ends at functional
WNS +0.2 ps (place-46: 0.0 ps).

Two changes of the top's tree step came from reading grt-14's paths again
(probes on its database, global route's wires, SS). The far-sink buffers
had put the 12 allocation flops of ``u_inflight`` 89 ps after their leaf,
and their ``replay_alloc_valid`` missed setup at 49 gate enables
(-132.5 ps); re-hanging that buffer in the probe took the worst of those
paths to -1.7 ps and left a -47 ps hold miss at FF for the hold repair.
Each far buffer is now hung back at its sinks' arrival before it. The
slice's view gives ``core_rst_n`` 333 ps of setup and 351 ps of hold at SS,
a window of a few tens of ps for the flop that launches it, and slice 3's
flop sat 84 ps after the mean (-162.7 ps); hung 25 ps ahead of the slice's
flops in the probe it met setup by 3.2 ps and hold at FF by 5.2 ps. Each
slice's reset flop now gets a feed of its own, 25 ps ahead of its slice's
flops. The same reading found two groups that need RTL: the victim file's
write data (the inverse hash in the write cycle, about 70 ps short even
with ideal clocks) and slice 0's ``resp_id`` into the merge (325 ps of wire
and eight levels of logic after the slice's 685 ps clock-to-output).

cts-20 placed the reset feeds of slices 1 to 3 within 15 ps of their targets
and slice 0's 43.4 ps late. After its repairs setup reads -153.1 ps, TNS
-31.0 ns, hold +10.0 ps (cts-19: -220.3 ps, -4.9 ns, -126.5 ps); the worst
endpoints before the repair were still root-gate copies
(``u_top_gate.u_icg_1/ENA``, -398.7 ps) and after it ``u_merge.direct[0]``.
grt-15 left 32 overflows (grt-14: 42). Its setup repair ran 62 min from
-256.6 ps (``u_merge.res_out_data[124]``) to -190.2 ps at
``u_merge.direct[1]`` with 1,646 endpoints missing, and the flow read
-206.6 ps after it. Its hold repair began at -99.2 ps and stood at
-75.8 ps (``u_merge.link_q[11]``) when this record was written; its end is
not recorded here, and grt-15 was not detailed-routed.

Top grid over the register files
--------------------------------

The drop on drt-8 was summed along the victim file's path as current times
resistance: of the 18.1 mV on VSS, 6.5 mV lay on M6, where the file's
10.8 mA ran up to 4.7 um sideways to the nearest spine M7 strap (those
stand 10.8 um apart and none lies over the 6.08 um file), about 4 mV in too
few V4 and V5 cuts and the file's M4 pin, and about 5.8 mV on M8 and M9 out
to the VSS pads, whose nearest row starts 10 to 26 um above the files. The
register files' own grid now has M5, M6 and M7 straps (0.675, 1.8 and
2.7 um pitch) joined from M4 to M8, which replace the spine's straps over
each file and its 2 um halo. The top's ``ir`` check on drt-8 with its grid
rebuilt by the new ``pdn.tcl`` (and no other change) reads:

======  ==================================  ==================================
rail    drt-8, grid as routed               drt-8, register-file grid
======  ==================================  ==================================
VSS     2.5809% (18.1 mV), g_low[0]         1.3956% (9.77 mV), g_high[1]
VDD     1.9496% (13.6 mV), g_low[0]         1.026% (7.18 mV), g_low[1]
======  ==================================  ==================================

The first column is the same procedure on the unchanged grid, which matches
drt-8's run. In both runs the slices carried no power, because their power
figure was not available to the run; at the register files that changed
the drop by 0.004 mV against drt-8's own run, but the drop at the slices'
pins was not read this way. With the slice's 0.538% the VSS sum would be
1.93%. The grid change has not been built by the flow from floorplan on,
routed, or checked for DRC, so place-47 to grt-15 still carry the old grid.

Slice rebuilt with the response fields cleared by the late reset (cts-17, grt-15)
---------------------------------------------------------------------------------

A listing of drt-25's setup misses at SS (a probe with the committed
constraints on the sign-off's extraction) put 62 of the 83 on
``resp_data``, the worst of them from ``core_rst_n``. The slice masked every response
field with ``active``, the port's reset and the late reset together, so the
reset port's buffer tree reached all 64 data flops (380 ps from the port
to ``resp_data[42]``'s D pin at SS). The multi-bit fields
(``resp_kind``, ``resp_id``, ``resp_status``, ``resp_data``,
``resp_set``, ``resp_tag``, ``resp_slot``, ``resp_link``) are now cleared by
the late reset alone, which starts at a flop. ``resp_valid`` and the
one-bit flags keep the port's reset, so in the first cycle of a reset the
fields can still load one value while ``resp_valid`` is low, and they are
zero from the second. ``make bench-slice`` and ``make bench-top`` pass on
the change (15 of 15 and 16 of 16, coverage and mutants pass).

The other two misses got flow changes, which have not yet been through a
route:

* The tree step gives clock pins that lie more than 30 um from the median of
  their leaf's pins a BUFx4 of their own, fed from the leaf buffer's input
  net. On drt-25 one leaf drove three flops of ``u_window.other7`` 32 to
  35 um from it, which gave the clock-slew and hold misses. On the new tree
  the step moved 76 groups of pins of 58 leaves.
* The ECO's threshold swaps now also take the driver of any data pin over
  300 ps of slew on its extraction one flavour faster. A probe of this step
  on drt-25's extraction found three such drivers, among them ``place7604``
  (338 ps) and ``place8184`` (322 ps).

The slice was built again from synthesis on this RTL, 8 threads. Placement
reads 57% utilization, as before. After the tree and its repairs cts-17
reads setup +4.9 ps and hold +6.0 ps. The tree step's trial route then left
33 tiles one track over after 30 rounds (M2 5, M4 10, M5 14, M6 4) and
stopped the step (GRT-0116). With M4 and M5 derated by 5% instead of 10%
and 15% the same route left 232, so the settings were put back, and the
slice's global routes now go on with overflow, as the top's do. The step
then ran on cts-17's database:

==================================  ==================  ==================
trial route, SS                     cts-16 (drt-25)     cts-17
==================================  ==================  ==================
leaves with far pins split off      (no such step)      58, 76 buffers
worst clock pin at the end          66.3 ps             65.9 ps
port registers about the mean       -25.0 to +20.8 ps   -26.3 to +36.3 ps
==================================  ==================  ==================

The port balance used all 12 of its rounds and left
``u_contexts.u_buffer.entry_context[644]`` 36.3 ps after the mean, against
a target of 25 ps. Global route (grt-15) left 86 tiles over after its first
route, all horizontal and all in one column of tiles at x 114.6 to
115.1 um, y 1 to 24 um, in the channel below the tag SRAM's east half,
where the east-west nets cross below the SRAM. Of the nets named in
those tiles, 57 are clock nets. The incremental reroute after the slew
repair then ran for 83 minutes on one thread in FastRoute's maze routing
(seen in a stack trace) without a line of output, and it was stopped, so
grt-15 has no timing and the slice was not routed on this RTL. The build's
routed slice is still drt-25, of the RTL before this change.

A probe on cts-17's database with the top's 5 rounds instead of 30 routed
in 67 s and left 176 tiles over, spread over the whole width of the tag
SRAM (x 100 to 117 um) and up to y 103 um, that is over the SRAM on M6 as
well as below it. Slew repair then took 63 s and its incremental reroute
2 s, against 83 minutes, unfinished, after the route with 30 rounds. On
this placement the slice's east-west traffic across the tag SRAM's width,
below it and over it on M6, is at the limit of its tracks.

Top rebuilt on the register-file grid (place-48, cts-21, grt-16)
----------------------------------------------------------------

The top was built again from its floorplan with the register files' own
grid (``pdn.tcl``), on views of the slice's drt-25 written for this build,
one corner a session, 8 threads. The slice's abstract is the same as
before, so the synthesized netlist is unchanged. Placement's repair ends
at functional WNS -10.4 ps (place-47: +0.2 ps). After the tree and its repairs cts-21
reads setup -123.7 ps, TNS -2.99 ns and hold +8.6 ps (cts-20: -153.1 ps,
-31.0 ns, +10.0 ps). The reset flops of slices 1 to 3 were fed within
2.5 ps of their targets and slice 0's 30.9 ps from it (cts-20: 43.4 ps).
Global route (grt-16) left 30 overflows (grt-15: 32) and read setup
-196.2 ps before its repair (grt-15: -256.6 ps). The setup repair ran
43 minutes and ended at -184.5 ps at the victim file's write data
(``u_victims.g_low[1]``, ``wdata_in[18]``) with 1,679 endpoints missing,
and the flow read -188.0 ps, TNS -59.4 ns after it. The hold repair then
inserted 282 buffers and ended at -32.2 ps at ``u_merge.data_q[124]``
(RSZ-0064, not all hold checks repaired), and the flow's last reading is
setup -188.0 ps (TNS -59.9 ns) and hold -31.0 ps. grt-16 was not
detailed-routed.

A probe on grt-15's setup-repaired database (global route's wires, SS)
traced its worst path, -190.1 ps into ``u_merge.direct[1]``:

====================================  ===========  ==========================
part of the path                      delay (ps)   note
====================================  ===========  ==========================
slice clock pin to ``resp_id[1]``      713.2       the slice's view
``u_slice3`` pin to the merge          406.2       seven buffers, the first
                                                   95 um east of the pin
merge logic to the D pin               352.4       eight cells, an OR5 90 ps
====================================  ===========  ==========================

The repeater chain runs from the pin at x 678 um east to 773 um and then
back west to the merge at about 430 um, so about 190 um of its wire is a
detour. The merge logic is the replayed-flag lookup by ``resp_id`` and the
choice among the four slices' answers.

The top's ``ir`` check, fed at the bump pads, was run once more on drt-8
with its grid rebuilt by ``pdn.tcl`` (as in the section above), now with
each slice given 41.5163 mW, the power of the slice's whole run on drt-23
(``macro_mw`` in a scratch copy of the configuration, ``signoff run --only
ir``, 1,289 s):

======  ==================================  ==================================
rail    slices at 0                         slices at 41.5163 mW each
======  ==================================  ==================================
VSS     1.3956% (9.77 mV), g_high[1]        1.4729% (10.3 mV), ``u_slice3``
VDD     1.026% (7.18 mV), g_low[1]          1.0266% (7.19 mV), g_low[1]
======  ==================================  ==================================

Both rails are within the top's 1.8% share, and with drt-23's own drop
(VSS 0.538%, VDD 0.428%) the sums are 2.011% and 1.455% against 2.4%. The
figures rest on drt-8's cells and wires with a grid rebuilt by script, and
on drt-23's slice power. The flow's own build of the grid (place-48 on) has
not been routed.

Slice of the present RTL laid out and signed off (cts-18, grt-16, drt-26)
-------------------------------------------------------------------------

The slice of commit 0a9d3e8 was built from synthesis again, on a new build
machine with an empty build folder, 8 threads. Synthesis, placement and
the tree are those of cts-17 (same RTL and flow): 40,921 cells at
placement, 57.46% utilization, and after the tree and its repairs setup
+4.9 ps and hold +6.0 ps.

Congestion. A global route of the placement alone (no tree, 30 rounds)
ended without overflow. On the tree's database, a route with 5 rounds left
263 overflows in 249 tiles (M2 9, M4 198, M6 56), nearly all within the
tag SRAM's column (x 100 to 118 um): over the SRAM, where M6 is the only
east-west layer and each tile had 7 or 8 tracks, and in the channel below
it. A count on that database found 1,378 nets that cross the column (1,263
signal nets, 115 clock nets). Over the SRAMs M6 has no pins to reach, so
its 10% derating there only removes tracks. Two probes of the trial route
on the tree's database, 30 rounds each:

================================  ====================  ====================
trial route on the tree           M6 derated by 10%     M6 whole
================================  ====================  ====================
overflow at the end               33 (M2 5, M4 10,      0, after 12 rounds
                                  M5 14, M6 4)
run time                          620 s, 8 threads      134 s, 4 threads
================================  ====================  ====================

A third probe with the clock nets held to M4 to M6 gave the same figures as
M6 whole alone. ``grt_pre.tcl`` now leaves M6 whole. The tree step was run
again on the tree's database with it (the same script that make runs; the
build's stamp was then written). It split off 76 groups of far clock pins,
as on cts-17, brought the port registers within -23.3 to +23.5 ps of the
mean register arrival in 9 rounds (cts-17: +36.3 ps after 12) and ended
with the worst clock pin at 67.6 ps at SS.

The global route step is now ``global_route.tcl``, the platform's steps
written out, so that each incremental route after a repair runs 5 rounds
of its own: with the default 50, the one after grt-15's slew repair ran 83
minutes without ending, and a probe with 3 rounds over 342 overflows took
2 s. Global route grt-16 then had no overflow after its first route or
after either repair. Slew repair inserted 55 buffers on 33 nets; setup and
hold repair (7 min) found 355 setup and 938 hold endpoints under their
margins, inserted 1,158 hold buffers, and ended at setup +15.4 ps and hold
+12.8 ps on the global route's wires.

Detailed route drt-26: five passes went 18,060, 3,283, 2,521, 62 and 8
violations (18 min, 8 threads). The ECO's repair on the global route's
wires changed no net. Its reroute left 7 violations, and both of its
rounds left the same 7: six on ``_02393_`` (the QN of ``resp_data[3]``, to
its output inverter at x 116 um, y 1.6 um and to the scan input of
``resp_data[44]``), whose M4 wire on the rail's track at y 7.02 um crosses
the VSS via stack under the M5 strap pair at x 114.7 to 115.0 um, and one
M3 spacing between VSS and a clock delay net at x 87.8 um. A second ECO run
with the signal nets of every cell within 3 um of each violation ripped up
as well (598 nets a round) left the same 7. The threshold swaps on the
extraction took setup from -37.5 ps to +13.3 ps and hold to +5.4 ps (639
swaps); no driver was left over 300 ps of slew. The flow's final report,
on the flow's constraints, reads setup -6.0 ps (``u_misses.holding[36]``)
and hold +5.4 ps, and 59% utilization.

Whole sign-off (``signoff run signoff/rseq_slice.toml -j 8 --record`` on
the final database, the ECO's result with fill): **SIGNOFF PASS**, 28
checks passed, 13 minutes.

=====================================  ==========================================
figure                                 drt-26
=====================================  ==========================================
setup, func, SS                        +13.3 ps (``u_window.other7[76]`` to
                                       ``u_window.context8[42]``)
hold, func, FF                         +5.4 ps
port skew about the mean, SS           25.8 ps (limit 45.5 ps), 0 of 776 over
clock-pin slew, TT                     52.0 ps (limit 60 ps), 0 of 7,401 over
router violations, DRC, LVS            0 in the sign-off's routing check; DRC
                                       and LVS pass
static IR drop                         VDD 0.444%, VSS 0.554% (limit 0.6%), at
                                       ``sram_clock_buffer_0``
power                                  41.64 mW
placed cells, utilization              45,010; 59.44% (fill and decap left
                                       out, ``make check-outline``)
SLVT cells                             9.10% (``make check-vt_share``)
=====================================  ==========================================

The sign-off's routing check finds none of the router's 7 violations, and
its LVS finds no short on ``_02393_``; the router's report was not
otherwise checked. The slice's utilization stays over its 56% (pending
row ``slice_utilization``).

Hits on lines that share one context SRAM: no mend within the outline
---------------------------------------------------------------------

This is reasoning from the RTL's structure and the kit's macros; no run was
made for it. Every hit reads its line's context SRAM and writes the line
back, two accesses of a single-port SRAM, so lines that all live in one
SRAM can be served at most every second cycle unless the second access goes
elsewhere. Under the rotation, SRAM k holds the lines (w, s) with
r(s) = k - w (mod 4): 64 sets for each of the 4 ways, 256 lines of 128 bits
that one header stream can address in turn. Keeping the write-back out of
that SRAM for such a stream needs a write-combining buffer as large as the
set of lines in turn, up to 256 entries of flops, where the 12 entries of
today already take the slice past its 56% utilization. Two-port memories
in place of the context SRAMs are not among the kit's 256 x 128 macros
(fakeram_256x128 is single-port; the register files are 128 x 64 and
smaller), and they would change the SRAM count of the specification. No
mend fits the single-port SRAMs within the fixed outline, so the miss stays
listed (pending row ``hit_throughput_shared_sram``, 49.85%).

Top of the present RTL on the slice's tree views (place-49, cts-22, grt-17)
---------------------------------------------------------------------------

The top of the present RTL was synthesized and built on the same machine
with views of the slice's cts-18 (written one corner a session), 6
threads: first to placement on the views of the placed slice, then again
from its netlist on cts-18's views, since the build stamps the slice's
abstract by the path of its views as well as their content (the abstract
itself is the same). Placement's repair ended at functional WNS -3.7 ps,
TNS -8.3 ps (place-49). After the tree and its repairs (53 min), cts-22
reads setup -125.9 ps (TNS -2.13 ns, worst at ``u_merge.direct[1]``) and
hold +10.0 ps. The tree's own reading at SS on placement's estimate: 93 of
733 port registers more than 45.5 ps from the mean register arrival (worst
64.3 ps), clock-pin slew 64.5 ps with 1 of 11,225 sink pins over 60 ps, and
the reset flops of slices 0 and 3 fed 64.6 and 86.0 ps from their targets
(slices 1 and 2 within 5 ps).

Global route grt-17 left 36 overflows after its five rounds (M2 3, M4 21,
M5 1, M6 11) and read setup -219.1 ps (TNS -87.3 ns) and hold -101.1 ps
before its repairs. Slew repair inserted 124 buffers on 73 nets; the setup
repair, on 2,099 endpoints, had reached -168.9 ps at
``u_merge.lane_select[7]`` when the run was stopped, so that the top could
be built on the views of the routed slice (drt-26) instead. The two sets
of views differ in the slice's timing, among it the clock latency that the
top's tree balances against.

Top of the present RTL on the routed slice's views (place-50, cts-23, grt-18)
-----------------------------------------------------------------------------

The top was built again from its netlist on drt-26's views, the flow's own
default, 8 threads. Placement's repair ended at functional WNS -0.2 ps
(place-50). After the tree and its repairs (about 45 min) cts-23 reads
setup -68.2 ps (TNS -2.59 ns) and hold +10.0 ps, against -125.9 ps on
cts-18's views. The tree's own reading at SS on placement's estimate: 53
of 733 port registers more than 45.5 ps from the mean register arrival
(worst 52.7 ps), clock-pin slew 61.2 ps with 1 of 11,225 sink pins over
60 ps, and the reset flops of the slices fed 54.7, 0.8, -1.3 and 12.9 ps
from their targets.

The sign-off's crossing check was run on place-50's database alone
(``signoff run --only crossings`` with a scratch copy of the top's
configuration whose database is that placement; the committed
configuration names the final database, which does not exist yet): PASS,
5 of 5 items: no unlisted crossing, the core reset's synchronizer, the
bridge's acknowledge synchronizer (``u_csr_bridge.ack_level``) and 819
crossings qualified by ``u_csr_bridge.access_addr``. The check judges the
structure only.

Global route grt-18 left 28 overflows after its five rounds (M2 5, M4 16,
M6 7) and read setup -228.9 ps (TNS -128.7 ns) and hold -61.3 ps before its
repairs. Slew repair inserted 264 buffers on 159 nets. The setup repair
(27 min, 2,771 endpoints) inserted 388 buffers and resized 3,143 cells,
stayed at -204.4 ps on ``u_merge.lane_select[3]`` through its iterations
and ended with the flow reading -199.1 ps, TNS -24.9 ns (RSZ-0062, not all
repaired). The hold repair then found 836 endpoints, stayed at -39.7 ps
on ``u_dispatch.lookup_entry[18]`` through its iterations and ended with 2
hold buffers inserted (RSZ-0064, not all repaired). The flow's last reading
is setup -199.1 ps (TNS -28.4 ns) and hold -11.3 ps (TNS -26.4 ps). The
step took 65 minutes. grt-18 itself was not detailed-routed; the build of
the next section repeats it and routes it.

Both levels from an empty build folder, the top routed (drt-9)
--------------------------------------------------------------

On this machine, from an empty build folder, with the flow of commit
8a81569 (the flow of 2c2b1ca with only pending rows and documents
changed): ``make slice-final slice-views`` (53 minutes to the final
database, then the views one corner a session), ``make signoff-slice``,
then ``make top-final`` with the flow's own settings (``TOP_CORES`` 4,
``TOP_DRT_CORES`` 8), as ``make signoff`` runs them.

The slice came out as drt-26: its whole sign-off (``signoff run -j 4``)
ends SIGNOFF PASS with 29 checks passed (setup +13.3 ps at SS, hold
+5.4 ps at FF, power 41.64 mW, 40,953 synthesized cells; the record check
passes against drt-26's row), and the router's report keeps the same 7
violations.

The top on 4 threads repeats the 8-thread build of the section above to
its global route: the tree reads setup -68.2 ps and hold +10.0 ps with 53
of 733 port registers over 45.5 ps (cts-23's figures), and the global
route -228.9 ps before and -199.1 ps (TNS -28.4 ns) and hold -11.3 ps after
its repairs (grt-18's). Stage times: synthesis and placement 16 minutes,
tree 28, global route 33.

Detailed route, one pass on 8 threads::

    pass 0   48 min 39 s   84,973 violations   peak 32.8 GB
    Total number of vias = 1,175,351

Of the 51,537 markers that the router's report lists (at most 10,000 of a
type), 44,130 lie at x 320 to 560 um, 11,622 touch VDD or VSS, and by layer
M2 15,060, M3 13,256, M4 13,101, M5 3,143 (a scratch count over
``5_route_drc_drt.rpt``, not committed). By 80 um column::

    x (um)   0    80   160   240    320     400     480    560    640  720  800  880
    count   10   177   335  2,588  10,259  24,198  9,673  3,627  501  134   27    8

The picture (``runs/rseq_top_route.png``) shows the placement density of
drt-9: the spine's cells gather between x 300 and 720 um, below the middle
slices. The flow's final report reads setup -284.15 ps (TNS -109.5 ns).

Whole sign-off of drt-9, ``signoff run signoff/rseq_top.toml -j 10
--record`` (48 minutes): SIGNOFF FAIL, 23 checks passed; open on the
pending rows: routing, drc, lvs, slack, clocks, electrical; failed: record,
whose pending row had nothing left under it once ``--record`` had written
drt-9's figures into ``runs/signoff.csv``. Passed among others: gatesim,
equiv, rtl, crossings, macros, grid, placement, power (252.2 mW at TT),
ir (VSS 1.477% at ``u_slice3``, VDD 1.027% at ``u_victims.g_low[1]``,
against 1.8%), levels and goals.

==========  ================================================================
check       failed items and figures
==========  ================================================================
slack       setup -284.2 ps at SS (``u_slice3/resp_id[0]`` into
            ``u_merge.lane_select[3]``, 2,725 of 23,462 endpoints,
            -110.8 ns), -74.0 ps at TT (into the root gate
            ``u_top_gate.u_icg_3/ENA``, 10 endpoints); output setup
            -59.0 ps at SS (``axi_araddr[63]``, 6 of 438); hold -17.1 ps at
            FF in both modes (``u_merge.replay_request_tail[26]`` into
            ``u_early_headers.request_tail[3][26]``, 58 endpoints)
clocks      port registers 69.7, 71.5 and 70.6 ps from the mean at SS, TT
            and FF (limit 45.45 ps; 246, 107, 61 of 732 over); clock-pin
            slew 120.95 ps at TT in both modes (61 of 10,868 pins over 60 ps)
electrical  slew over 0.32 ns in both modes: 460 pins at SS (0.4049 ns at
            the scan enable ``_85477_/SE``), 125 at TT, 114 at FF
routing     41 of 44 items: 12,862 shorts; end-of-line keep-outs M2 9,651
            and M4 8,307; metal spacing M3 8,069; shorts M4 6,206 and M2
            4,336; cut spacing V3 2,832 and the rest of the router's rules
drc         21 of 24 rules: M4.AUX.3 6,187, M4.S.1 4,442, M4.S.2 3,088,
            V4.S.1-2-3 1,034, M5.S.2 614, down to M7.S.1 with 2
lvs         1,536 shorts, VDD to VSS with signal nets among them
==========  ================================================================

These are the figures that ``make signoff`` on a clean checkout of
2c2b1ca printed for its items, so the build repeats across machines. The
routing, DRC and LVS items follow from the one detailed-route pass and its
84,973 violations, which the flow does not route again; the electrical
items from the routed wires, on which the top's ECO repairs no slew; the
setup items from the merge's response paths, which the global route
already missed by 199.1 ps. None of them was mended in this build.

A second whole run, ``make signoff-top SIGNOFF_CORES=10``, with the pending
rows as committed (no row for record) and the csv as ``--record`` wrote
it: SIGNOFF OPEN rseq_top (not signed off), 24 passed; open: routing, drc,
lvs, slack, clocks, electrical, with the same items; the record check
passes (43 of 43). The target then fails, as it must on anything but
SIGNOFF PASS. ``make handoff`` on drt-9 and drt-26 wrote every view and
read it back (``handoff_check`` PASS); its power report fails on the
quarter-load share (41.51%, the checks' 41.49%), and its IR report, run
again after that second sign-off run, passes (sums VDD 1.471%, VSS
2.031%; x 1.25: 1.839% and 2.538%).

Project checks on drt-9 and drt-26 (``make checks``, 2 threads):
flat_timing FAIL (func setup -280.6 ps at SS, TNS -107.3 ns; func hold
-17.4 ps at SS and -30.5 ps at FF; shift hold -8.2 ps at FF, +41.4 ps at
SS), power_ratios FAIL (idle 6.90%, met; one header per four cycles 41.49%
against 40%), ir_drop PASS (VDD 0.444% + 1.027% = 1.471%, VSS 0.554% +
1.477% = 2.031%, against 2.4%; run once the top's sign-off had written its
report), gated_flops PASS (99.92%), vt_share PASS (top 0% SLVT), outline
PASS (channels 7.980 to 8.028 um), scan_shift PASS, sram_accesses PASS.
reset_xcheck failed in its Yosys step, which read the RTL without the
synthesis's ``--compat=vcs`` and stopped on ``context_fetch``'s use of two
signals above their declarations; with the option it passes (875 core and
76 register samples, none unknown).
