Slice: strap-aligned SRAMs, room at the tag SRAM's corner, third route
======================================================================

The slice was rebuilt from synthesis on a new floorplan that carries three
fixes from the second route's sign-off (drt_second_route.rst and
signoff_first_layout.rst), and one that the RTL freeze record asked for:

* The IR peak (VDD 0.80% against 0.6%) sat at a row end beside the tag SRAM,
  4.6 um from the nearest M5 strap pair that reaches the rails; the strap
  over the SRAM's halo reaches none. ``floorplan.py`` now moves the three
  SRAMs with logic on both sides, by at most half the 5.4 um strap pitch, so
  that the spare width is shared between the two row ends: 1.18 um on the
  west and 1.23 um on the east of each (printed by the floorplan step, and
  read back from the grid in the database: the tag SRAM's west row end at
  100.062 um has its pair at 98.52 to 98.83 um).
* All of drt-8's 70 violations after five passes lay below the tag SRAM's
  south-west corner, where the clock trunks from the root gates, the tag
  array's pins and the traffic under the tag SRAM turn. ``clock_root.tcl``
  puts a placement blockage on the upper part of the south strip there
  (8 um wide, 14.6 um tall, on whole rows and sites). It is a partial one
  (40%), but the placed slice has no cell in it at all.
* The clock tree uses the default routing rule (``-apply_ndr none``); the
  root nets' wide spacing met the same corner.
* The core is sized for the standard cells 5% larger than the synthesized
  estimate (``SLICE_CELL_GROWTH``), the growth that the clock tree, hold
  buffers and repair gave drt-7, so that the routed slice lands at 56%.

Two attempts on the way are not in the committed flow. A blockage cut
through the middle of a row left that row's endcap and tap off the legal
sites (DPL-0033), so the blockage now snaps to whole rows and sites. A
further derating of M4 and M5 in global route around the corner
(``set_global_routing_region_adjustment``) underflowed the capacity of the
gcells that the SRAM already blocks (GRT-0113, M4 resources reported 27%
above the original) and had not converged after 18 extra rounds, so it was
stopped and removed.

Outline
-------

From the synthesized netlist (``2_0_floorplan_plan.log``)::

    total                        12688.9
    routed, cells x 1.050         12972.3
    core 215.028 x 107.730 um = 23165.0 um2, utilization 54.78% here and 56.00% routed, aspect 2.00
    die 217.188 x 109.890 um

The final database's area is 12,988 um2, 56% of the core (flow report).

Runs
----

The stages ran with 8 threads beside the top's placement on 4.

==========================  ==========================================
run and stage               result
==========================  ==========================================
place-9, placement          setup +7.1 ps at SS, hold -9.9 ps at FF
                            before repair, 389 signal pins
cts-8, clock tree           setup +6.9 ps, hold +6.0 ps, 921 hold
                            buffers; SRAM clocks 45.6 to 59.4 ps ahead
                            of the register mean
grt-6, global route         no overflow; 382 setup endpoints before
                            repair, +5.1 ps after; 127 hold buffers,
                            hold +6.0 ps; 495 mm of wire; 13 minutes
drt-9, detailed route       five passes: 16,444, 2,744, 2,091, 52 and
                            1 violations in 13.5, 11.1, 8.6, 3.4 and
                            0.4 minutes (39 minutes in all, 9.2 GB peak)
ECO                         the one short (VDD and a port net on M3)
                            rerouted with no violation left; setup
                            -35.7 ps and hold -0.03 ps on extracted
                            wires became +5.3 ps and +3.0 ps after 314
                            threshold swaps, in 12 minutes
final                       setup +5.29 ps at SS, TNS 0; area 12,988
                            um2, 56%
==========================  ==========================================

drt-8 took about four hours for the same five passes (16,887, 2,823, 2,171,
133 and 70), with up to 19 GB. The passes of drt-9 end faster because the
dense corner no longer holds them: the fourth pass falls to 52 where drt-8
stood at 133, and the fifth to one.

The ECO's first attempt on drt-9 read the extraction again after every hold
swap and took over two minutes a swap, so it was stopped; the hold swaps of
a round now go in together with one read (``eco_vt.tcl``). In the run that
counts, the first setup round swapped 279 cells for 91 endpoints and the
second 19 for 6, and one hold round swapped 16 cells for 16 endpoints, none
of them put back.

The setup figure after the route (-35.7 ps) is worse than drt-8's (-8.8 ps):
the slice is 2.2 um wider and its outer context SRAM's address paths, which
were already the worst at placement (+7.1 ps against +33.7 ps for place-7),
are longer. The ECO swapped 314 cells where drt-8's swapped 51.

Whole sign-off run on drt-9
---------------------------

``signoff run signoff/rseq_slice.toml -j 6 --record`` (about 33 minutes,
beside the top's placement) ended ``SIGNOFF FAIL rseq_slice (not signed
off): 21 passed; failed: routing, ir, drc, lvs, clocks, electrical``. Four of
the six failed only because their pending rows had nothing left under them:

==========  ==============================================================
check       drt-9
==========  ==============================================================
routing     no router violation (drt-8: 41 markers)
drc         no deck violation on the 49 windows drawn (drt-8: 1)
lvs         clean (drt-8: 10 shorts)
ir          0.539% (3.77 mV) against 0.6% (drt-8: VDD 0.80%)
clocks      fail: clock-pin slew 69.3 ps at TT against 60 ps, 4 of 6,825
            pins, all on one leaf net
electrical  fail: 17 pins over the 320 ps slew limit at SS, up to 394 ps
            (12 at TT and FF)
==========  ==============================================================

Passed: lock, placement, size, grid, structure, design, equiv, macros,
crossings, parasitics, corners, slack (setup +5.3 ps at SS, hold +3.0 ps at
FF), rtl, exceptions, constrained, sdc, coverage (100% of lines and
branches), bench, power (42.6 mW, 35.1 mW of it the SRAMs), gatesim (24 of
24) and mutants (90% and 90%). Its figures are in ``runs/signoff.csv``.

The clock-slew pins all hang on one leaf of the tree: a BUFx8 at
(133.1, 7.3) um driving 30 flops spread over 57 um (x 100.0 to 157.5 um).
The tree allowed clusters of up to 60 um. The electrical misses are on
``test_mode``'s branch to the clock gates' SE pins (a BUFx5 driving 59 of
them, 380 ps), two clock-gate enables driven by AO21x1 cells over long wires
(394 ps and 350 ps) and one scan input (333 ps). The flow's final report
lists the same pins; the repairs before routing, on the global route's
estimate, had them under the limit.

Smaller leaf clusters and the ECO's slew repair: cts-9 to drt-10
----------------------------------------------------------------

Two changes answer the two open checks: leaf clusters of at most 40 um
(``cts.mk``), and a slew repair on the global route's wires in the ECO,
25% under the limit, before the reroute (``drt_eco.tcl``, ``eco.mk``).
The slice was taken again from place-9's database.

==========================  ==========================================
run and stage               result
==========================  ==========================================
cts-9, clock tree           setup +5.1 ps; 253 hold buffers (921 in
                            cts-8); SRAM clocks 44.9 to 53.8 ps ahead
                            of the register mean
grt-7, global route         no overflow; 286 setup endpoints before
                            repair, +5.5 ps after; 2 hold buffers,
                            hold +6.0 ps; 493 mm of wire
drt-10, detailed route      five passes: 16,534, 2,843, 2,113, 56 and
                            3 violations in 38.6 minutes
ECO                         slew repair: 18 nets over the margin, 6
                            cells resized and 20 buffers inserted in 12
                            nets, 63 nets changed; reroute of those and
                            of the 4 nets in the router's report:
                            767, 42 and 13 violations after its three
                            passes; 187 threshold swaps, setup +5.3 ps,
                            hold +3.0 ps
final                       setup +5.27 ps at SS, TNS 0; area 12,992
                            um2, 56%; the flow's final report lists no
                            pin over its slew limit
==========================  ==========================================

The reroute's three passes do not finish what the slew repair moved: 13
violations stay (4 shorts, 6 end-of-line keep-outs, 2 metal spacings and one
cut spacing), at six spots in the south strip (x 36.8 to 144.9 um, y 1.4 to
23.5 um). The first reroute on drt-9, of one net only,
ended clean.

The ECO's first attempt on drt-10 stopped at the rip-up: the router's report
names a bus bit without the escapes that the database keeps on its brackets
(``u_misses.tail[53]``), and the lookup now tries both forms.

Whole sign-off run on drt-10
----------------------------

``signoff run signoff/rseq_slice.toml -j 8 --record`` (26 minutes) ended
``SIGNOFF FAIL rseq_slice (not signed off): 23 passed; failed: routing, lvs,
electrical; open: clocks``. Electrical failed only on its pending row: no
pin is over its slew limit now. IR (0.538%), DRC (no violation on the
windows drawn), slack (+5.3 ps and +3.0 ps), power (42.6 mW) and the
function groups passed as on drt-9. What is left:

==========  ==============================================================
check       drt-10
==========  ==============================================================
routing     the reroute's 13 violations (cut spacing on V5, end-of-line
            keep-outs on M2 and M3, shorts)
lvs         4 shorts, at the same spots
clocks      clock-pin slew 66.1 ps at TT against 60 ps, 7 of 6,825 pins
            (``u_misses.match5[16]`` the worst); port-register skew at SS
            48.0 ps against 45.5 ps, 27 of 771 port registers
==========  ==============================================================

The smaller clusters did not bring the clock slew under 60 ps: the worst pin
moved to another leaf, and the spread of the port registers' clock arrival
grew past its bar. The slew repair cleared the signal slews, but its reroute
needs more than three passes, or a repair before routing instead. Its
figures replaced drt-9's in ``runs/signoff.csv``.
