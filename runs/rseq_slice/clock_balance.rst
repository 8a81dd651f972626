Slice: clock-pin slew, port-register arrivals and a clean ECO reroute
=====================================================================

drt-10's whole sign-off run (drt_corner_room.rst) left three items open:
clock-pin slew (66.1 ps at TT against 60 ps), the port registers' clock
arrivals (48.0 ps after the mean at SS against 45.5 ps), and routing and
LVS, because the ECO's slew repair changed 63 nets whose three-pass reroute
left 13 violations and 4 shorts. This record covers the flow changes made
for them and the runs from the kept placement (place-9): cts-10, grt-8,
drt-11, and grt-9 with drt-12. All ran with 8 threads beside the top's
clock tree, global route and detailed route.

Changes
-------

* ``clock_balance.tcl``, sourced right after the tree: every tree buffer
  whose sinks exceed 45 ps of slew at SS on the placement estimate gets the
  next stronger buffer (BUFx8 to BUFx12f, BUFx12f to BUFx16f), in up to two
  rounds; then, while the latest register on a port path lies more than
  36 ps after the mean register arrival at SS, the delay stage nearest above
  it is taken out.
* Global route's repair works to a 25% slew and load margin
  (``grt_pre.tcl``), so that the routed database's extracted slews stay
  under the limit without the ECO's repair.
* The ECO's reroute has five passes, and when it leaves violations the nets
  named are ripped up and routed again with up to nine passes, at most
  twice (``drt_eco.tcl``, ``eco.mk``).

cts-10 and grt-8
----------------

From ``4_1_cts.log``::

    Clock slew round 1: worst sink 61.1 ps at SS before it, 39 tree buffers made stronger
    Clock slew round 2: worst sink 53.8 ps at SS before it, 5 tree buffers made stronger
    778 registers on port paths
    Port registers at SS: -38.3 to +35.4 ps about the mean register arrival (377.8 ps), ...

No delay stage was taken out, since the latest port register lay inside the
36 ps target. After the SRAM feeds and repair: setup +4.9 ps, hold -2.1 ps.
The SRAM feeds came out 23.2 to 75.5 ps ahead of the register mean (target
50 ps), wider than on cts-9, since the feed estimate does not know the
stronger buffers.

Global route (grt-8) had no overflow; its repair at the 25% margin found 21
slew violations and inserted 27 buffers on 15 nets; setup +5.2 ps and hold
+6.0 ps after 51 hold buffers.

drt-11
------

Five passes: 11,392, 2,260, 1,781, 36 and 6 violations. The ECO's slew
repair on the routed database then changed only 2 nets (drt-10: 63). Its
reroute of the 5 nets that the report names and the 2 changed ones went
68, 14, 4, 1, 1. Two further rounds of the same five passes, each ripping
up the one net named, ended on the same violation::

    violation type: Metal Spacing
        srcs: net:lookup_psn[8] net:VDD
        bbox = (71.7200, 2.4420) - (71.8240, 2.4480) on Layer M4

It lies between the net's M4 wire and the M4 landing of the supply via stack
under the M5 strap at x = 71.7 um (read from the database). On a copy of the
ECO's database, the same net ripped up and routed with up to 17 passes (3
threads) went 9, 1, 1, 1 and 0: the fifth pass, a stubborn-tiles pass, which
five passes on 8 threads never reached, cleared it. The reroute rounds now
allow nine passes.

A sign-off run limited to clocks, electrical and slack on drt-11's final
database (``--only clocks,electrical,slack``) gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  clocks       6 of 10 items passed
      port_skew/func/SS/core_clk: 0.066305 ns (at most 0.04545), fill_beat at 0.4653, mean 0.399; 309 of 771 over
      slew/func/TT: 69.49 ps (at most 60), u_contexts.u_buffer.entry_set[61]; 7 of 6825 pins over
      port_skew/func/TT/core_clk: 0.045709 ns (at most 0.04545); 5 of 771 over
    setup slack +5.0 ps, hold slack +3.3 ps

So the electrical check passes without the ECO's large repair, but both
clock items got worse than on drt-10 (48.0 ps and 66.1 ps). The clock path
of ``fill_beat`` at SS (a timing report on the final database with its
SPEF) runs through the six delay stages above the ungated registers' tree
(148 ps of it), then five tree levels, the last a BUFx8 with 30 flops and
44 ps of slew. The mean register arrival did not get earlier with the
stronger buffers in the extraction (399.0 ps, drt-10 393.5 ps), while the
placement estimate after the tree had it 14.8 ps earlier than on cts-9
(377.8 ps against 392.6 ps).

The leaves run on M2 and M3
---------------------------

Of the final database's clock wire, 6.6 mm lie on M2, 7.8 mm on M3,
7.3 mm on M4, 3.6 mm on M5 and 2.0 mm on M6 (a count over the clock nets'
wires), while the tree is built and timed against M5 wires
(``wire_rc.tcl``). The guide of the leaf net that clocks ``fill_beat`` lies
on M1 to M3 but for two M4 pieces. A clock layer range for global route
(``set_routing_layers -clock M4-M6`` before the route, grt-9) changed
nothing: grt-9's usage per layer, wire length (489,469 um) and repairs are
identical to grt-8's. In the global router the clock range applies only to
clock nets without a register load, so the leaves keep the signal range; the
range was taken out of the flow again. The leaf estimate and the leaf
routing still disagree, and that is where both clock items are lost.

drt-12
------

grt-9 being identical to grt-8, drt-12 repeated drt-11 pass for pass up to
the ECO (five passes: 11,392, 2,260, 1,781, 36 and 6). Its first reroute
again went 68, 14, 4, 1, 1; the first further round, allowed nine passes,
went 10, 2, 2, 2, 1 (a stubborn-tiles pass), 1, 1 and stopped; the second
repeated it. The router's own report thus ends on the same M4 spacing as
drt-11's. On 8 threads the extra passes did not do what the 3-thread trial
on the copy did. 219 threshold swaps followed; utilization 56.13% with fill
and decap left out (``make check-outline``).

Whole sign-off run on drt-12 (``-j 6``, 33 minutes, beside the top's final
stage and sign-off)::

    SIGNOFF FAIL rseq_slice (not signed off): 24 passed; failed: routing, lvs; open: clocks
    FAIL  routing   6 of 7 items passed: nothing fails under the pending row rseq_slice:routing: remove the row
    FAIL  lvs       7 of 8 items passed: nothing fails under the pending row rseq_slice:lvs: remove the row
    OPEN  clocks    6 of 10 items passed (port skew 66.3 ps at SS, clock-pin slew 69.5 ps at TT)
    PASS  drc, electrical, slack, corners, ir (VDD 0.445%, VSS 0.556% against 0.6%),
          power, gatesim, bench, coverage, mutants and the rest
    setup slack +5.0 ps, hold slack +3.3 ps

So the sign-off's own routing and LVS checks find nothing on drt-12, not
even the spacing that the router reports: the two fail only because their
pending rows (from drt-10) were still listed, and the rows are now removed.
The clock check is the slice's one open item.
