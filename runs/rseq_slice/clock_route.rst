Slice: the clock tree mended on a trial global route
====================================================

drt-12's whole sign-off run left the slice open on its clock check alone:
port-register arrivals up to 66.3 ps after the mean register arrival at SS
(limit 45.5 ps, 309 of 771 port registers over) and clock-pin slew 69.5 ps
at TT (limit 60 ps, 7 of 6,825 pins). The tree is built and balanced on
estimated wires, with the clock estimated on M5 (``wire_rc.tcl``), while
its leaves are routed mostly on M2 and M3 (clock_balance.rst).

What the global route's wires show
----------------------------------

grt-9's database, timed with ``estimate_parasitics -global_routing`` (a
scratch session, not a flow step), against drt-12's sign-off:

* Clock-pin slew: the worst register pin, ``u_contexts.u_buffer.entry_set[61]``,
  read 88.9 ps at SS, at the end of a leaf whose BUFx8 stands at
  (99, 95) um and the pin at (148, 95) um; the sign-off read 69.5 ps at TT
  on the same pin.
* Port registers, arrivals about the mean register arrival (402.4 ps) at
  SS, in 5 ps bins: 225 registers from -50 to -15 ps, 71 between, and 475
  from +40 to +75 ps, with ``fill_beat`` the latest at +73.5 ps (sign-off:
  +66.3 ps). Tracing the clock paths of five of them: the two early ones
  are behind stage gates, at about 375 to 415 ps on their pins; the three
  late ones are on the ungated tree
  (``clk_regs``), which runs through six delay stages
  (``delaybuf_47`` to ``delaybuf_52``, about 27 to 40 ps each), a root
  buffer and four tree levels, and reaches their pins at about 505 ps. The
  placement estimate at the tree build had read -38.3 to +35.4 ps.

So both items are set by wires that the tree builder's estimate does not
see, and the global route's estimate ranks the same pins and registers
worst as the sign-off's extraction, a few ps on the pessimistic side.

The step
--------

``clock_route.tcl`` runs after the tree (flow.mk, in the clock-tree target)
in a session of its own: it loads ``4_cts.odb``, makes a trial global
route with the stage's own settings (``grt_pre.tcl``), and on that route's
wires

1. splits each buffer whose register clock pins see more than
   ``CLOCK_ROUTE_SLEW_TARGET`` = 70 ps at SS: the half of its sinks beyond
   the median across the longer side of their box goes to a new buffer of
   the same size at that half's centre, and the old buffer moves to the
   centre of the rest;
2. while the latest port register lies more than
   ``PORT_ROUTE_SKEW_TARGET`` = 40 ps after the mean, and further from it
   than the earliest lies before it, takes out the delay stage nearest above
   it, re-routing the changed nets (incremental global route) and timing
   again;

then reads the constraints again (the port budgets follow the mean arrival)
and writes ``4_cts.odb`` and ``4_cts.sdc`` back. Global route then routes
the mended tree with its usual repairs. The targets are the sign-off's
limits scaled by what grt-9 read against drt-12's sign-off (88.9 against
69.5 ps, +73.5 against +66.3 ps), with a few ps of room.

A first version ran inside global route's pre-route hook. There the stage's
slew repair stopped on ``EST-0104 inconsistent parasitics state`` (the
estimator had followed the hook's edits), so the step has its own session.
The timer's exception commands also fail when the constraints are read
inside a Tcl procedure (``sdc_file_line`` reads the caller's frame), so the
script reads them at its top level.

cts-11 and grt-10
-----------------

cts-11 is cts-10's tree (the tree build's inputs are unchanged but for the
helper procedures moving to ``clock_procs.tcl``, so it was not built again)
with the step, from ``4_3_clock_route.log``::

    Clock slew on the global route, round 1: worst clock pin 92.7 ps at SS (u_contexts.u_buffer.entry_set[44]$_DFFE_PP_/CLK), 1 leaves over 70 ps
    clknet_4_14__leaf__34441_ (6 clock pins, 92.7 ps): split, new buffer clkbuf_4_14__f__34441__split
    Clock slew on the global route, round 2: worst clock pin 64.9 ps at SS (_64762_/CLK), 0 leaves over 70 ps
    Port registers on the global route at SS: -49.9 to +79.1 ps about the mean register arrival (401.4 ps), latest u_misses.replay_valid1$_SDFF_PN0_/CLK
    Delay stage delaybuf_52_core_clk taken out above u_misses.replay_valid1$_SDFF_PN0_/CLK
    Port registers on the global route at SS: -46.0 to +64.6 ps about the mean register arrival (397.5 ps), latest u_misses.replay_valid1$_SDFF_PN0_/CLK
    Delay stage delaybuf_51_core_clk taken out above u_misses.replay_valid1$_SDFF_PN0_/CLK
    Port registers on the global route at SS: -42.2 to +50.2 ps about the mean register arrival (393.6 ps), latest u_misses.replay_valid1$_SDFF_PN0_/CLK
    Delay stage delaybuf_50_core_clk taken out above u_misses.replay_valid1$_SDFF_PN0_/CLK
    Port registers on the global route at SS: -37.5 to +33.0 ps about the mean register arrival (388.9 ps), latest u_misses.requested_tail[58]$_DFFE_PP_/CLK

grt-10 (no overflow, 496,157 um of wire): the slew and load repair at the
25% margin found 38 slew violations and put 56 buffers on 32 nets; the
setup repair found 492 endpoints short of the 5 ps margin after the tree
moved, and ended at +5.1 ps; hold repair put in 43 buffers (+6.1 ps). The
stage's log of this run was mixed with a second copy of the stage that ran
by mistake into the same folder (the chain's earlier start, killed in
detailed route); both gave the same figures, and the step's own log is
clean.

drt-13
------

Detailed route on 8 threads, five passes: 16,394, 2,821, 2,103, 74 and 10
violations (drt-12: 11,392 to 6). The ECO's repair on the global route's
wires changed 3 nets; its reroute of those and of the 4 nets named went 136,
19, 9 and 0, so the router's own report is clean for the first time (drt-11
and drt-12 ended on one M4 spacing). 565 threshold swaps followed (drt-12:
219); the ECO's own extraction ended at setup -28.3 ps and hold +4.7 ps.

Whole sign-off run on drt-13 (``-j 12 --record``, 10 minutes)::

    SIGNOFF FAIL rseq_slice (not signed off): 25 passed; failed: slack; open: clocks
    port_skew/func/SS/core_clk: 0.031742 ns (at most 0.04545); 0 of 771 port registers over
    port_skew/func/TT/core_clk: 0.026386 ns; port_skew/func/FF/core_clk: 0.023263 ns
    slew/func/TT: 138.72 ps (at most 60), u_misses.entry_set[281]$_DFFE_PP_/CLK; 36 of 6825 pins over
    setup/func/SS: -0.028264 ns, op5[0]$_DFFE_PP_/QN to _64792_/ENA; 4 of 14540 endpoints miss
    hold/func/FF: -0.004217 ns, lookup_tag[28] to lookup_tag3[28]$_DFFE_PP_/D; 29 of 14540 endpoints miss

Routing, LVS, DRC, electrical, IR (VDD 0.445%, VSS 0.555%) and the rest
pass. The port registers are now inside their limit at every corner (31.7 ps
at SS, against 66.3 ps on drt-12), so the removal of three delay stages did
what the trial route said. Three things did not hold:

* Clock-pin slew: a timing session of our own on the sign-off's TT
  extraction lists the 36 pins. Eight, at 136 to 139 ps, hang on one leaf,
  ``clknet_2_3__leaf__34591_``: its BUFx8 stands at (99, 41) um and its
  eight flops at x = 125 to 132 um, y = 49 to 50 um, and the routed net has
  20.3 fF of wire against 5.3 fF on its parent. drt-12 had the same buffer
  in the same place; only the routes differ. The others, 60 to 74 ps, are
  on four more leaves of the context store's buffer
  (``clknet_4_0__leaf__34442_`` and three like it), among them
  ``entry_set[61]`` again at 63.2 ps. The trial route had read every leaf
  under 65 ps at SS, so on these wires its estimate fell short of the
  sign-off's extraction by more than on grt-9.
* Setup: the worst path is a clock-gate enable, from ``op5[0]`` (behind the
  stage gate ``_64820_``, its clock at 467 ps) through eleven levels into
  ``_64792_/ENA`` (its clock at 338 ps); neither clock path runs through
  the removed stages or the split leaf. Global route's repair had read this
  path above its 5 ps margin.
* Hold at FF: 29 input-port paths (``lookup_tag`` into ``lookup_tag3``),
  -4.2 ps; the flow's own extraction read hold at +4.7 ps.

drt-14, stopped in the ECO
--------------------------

For the three misses of drt-13, a second version of the step and of global
route's settings, run from cts-10's tree again (``4_1_cts.odb``):

* before the trial route's checks, each leaf buffer further than 15 um from
  the centre of its sinks moved to it. 89 leaf buffers moved, many from
  x = 99, 164 or 49 um by 15 to 45 um, ``clkbuf_2_3__f__34591_`` among them
  (to (128.6, 49.6) um). No leaf then read over 70 ps at SS, so none was
  split; the same three delay stages came out, leaving the port registers
  at -39.0 to +31.4 ps;
* global route's timing repair worked to 15 ps setup and 14 ps hold margin
  (from 5 and 6): setup +15.0 ps after it, and 706 hold buffers (grt-10:
  43), 0.5% more cell area.

Detailed route went 16,599, 2,892, 2,318, 52 and 8 violations. The ECO then
stopped twice in its reroute of the two nets named, on
``[ERROR DRT-1231] Pin u_misses.entry_tag[1053]$_DFFE_PP_/SE does not have
access point``: once after its slew repair (2 cells resized, 1 buffer, 13
nets changed), and once with that repair left out. The cause was not found:
the flop stands at (95.5, 25.4) um with free sites on its left and a flop
0.1 um to its right, and no buffer of the hold repair within 2 um, so
crowding by the new buffers is not it there. drt-14
was left there, and its changes were taken out of the flow again, so the
committed flow is drt-13's. The leaf move and the wider margins stay
candidates for the next slice run, with the pin access read first.

Where the slice stands
----------------------

drt-13 is the slice's current result, with its views, GDS and the
sign-off's figures in ``runs/signoff.csv`` (written by its ``--record``
run). Against drt-12 it clears the port-register item and the router's own
report, and it misses clock-pin slew on five leaves and timing on 33
endpoints. Its slack and clock items stand in ``signoff/pending``.
