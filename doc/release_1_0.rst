Rosarno-SEQ 1.0 release note
============================

Rosarno-SEQ 1.0 is the receive sequence-context cache of our HPC network
adapter, delivered as one hard macro, ``rseq_top``, of 898.56 x 173.34 um on
ASAP7 at 1.1 GHz. It holds four hardened slices (``rseq_slice``, a 4-way,
256-set context cache each) above the spine logic, with 29 SRAMs in all, and
the adapter places two units, one per port. The ports and registers are
specified in *Rosarno-SEQ interface*, and *Rosarno-SEQ integration notes*
says how to place, clock, reset and supply the unit.

Release 1.0 is not signed off and has not been released: no commit is
tagged ``v1.0``. The present RTL mends three faults (a ``FLUSH`` written
during the tag clear, hits on lines that share one context SRAM, register
reads cut by a core reset). The slice of the present RTL passes its whole
sign-off on drt-26, but misses its 56% utilization (59.44% routed). The top
of the present RTL is routed (drt-9, one detailed-route pass, built from an
empty build folder as ``make signoff`` built it at commit b8442c0), and its whole sign-off
ends SIGNOFF OPEN, not signed off, with 24 checks passed: its slack (setup -284.2 ps at SS),
clocks, electrical, routing, DRC and LVS (1,536 shorts) checks fail, as the
table below gives. The present flow also repairs slew on the routed database and routes
again what the router's pass leaves; its top (drt-11) was built to its
final database with 24,566 router violations left and has not been
signed off. The figures below come from the runs that they name.
No release commit has been chosen, ``signoff run --release`` has not been
made, and the last table is left to be filled from the release run.

Signed off and met
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Item
     - Limit
     - Figure
     - Run
   * - Slice, whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks (setup +13.3 ps at SS, hold +5.4 ps at FF,
       port skew 25.8 ps, clock-pin slew 52.0 ps), on the present RTL
     - slice drt-26
   * - Hit throughput
     - one header a cycle
     - 100.00% on random keys, and on lines of one slice in sets 4 and 8
       apart; 49.85% on lines that share one context SRAM (open)
     - bench ``workload`` and ``limits``
   * - Hit latency without contention
     - 12 cycles
     - 10 cycles
     - bench ``workload``
   * - Coverage and mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - pass at both levels (top 29 of 30 and 20 of 20, slice 28 of 30 and
       19 of 20)
     - ``make bench-top``, ``make bench-slice``
   * - SRAM accesses per hit header
     - at most 3
     - 3.000
     - ``check-sram_accesses`` on the RTL
   * - Flops behind clock gates
     - at least 90%
     - 99.92% of the unit
     - top drt-9, slice drt-26
   * - SLVT cells
     - at most 28% a level
     - slice 9.10%, top 0%
     - top drt-9, slice drt-26
   * - Idle standard-cell power
     - 15% of full load
     - 6.90%
     - top drt-9, slice drt-26
   * - Slice outline
     - about 2:1
     - 217.19 x 109.89 um (1.98:1)
     - slice drt-26
   * - Channels between slices
     - at most 10 um
     - 7.980 to 8.028 um
     - top drt-9
   * - Slice static IR drop
     - 0.6% a rail
     - VDD 0.444%, VSS 0.554%
     - sign-off of slice drt-26
   * - Top static IR drop, fed at the bump pads, and the sum
     - 1.8% a rail, 2.4% together
     - top VDD 1.027%, VSS 1.477%; sums 1.471% and 2.031%
     - sign-off of top drt-9, ``check-ir_drop``
   * - Control outputs after reset, four-state
     - no unknown
     - pass
     - ``check-reset_xcheck`` on the RTL

Open
----

Items with a key in brackets stand in ``signoff/pending`` under that key,
with the same figure. The top's figures come from its whole sign-off on
drt-9, and the project checks that need both levels' routed netlists
were run on drt-9 with the slice's drt-26.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure
     - Cause
   * - Top routing (``top_routing``, ``rseq_top:routing``, ``rseq_top:drc``,
       ``rseq_top:lvs``)
     - 84,973 router violations after the one pass; in the sign-off 41 of
       44 routing items (12,862 shorts), 21 of 24 DRC rules (M4 bends
       6,187 the largest) and 1,536 LVS shorts, some of them VDD to VSS
     - drt-9 got one detailed-route pass and no reroute of its
       leftovers; 44,130 of the 51,537 listed violations lie at x 320 to
       560 um, where the spine's cells gather; the global route left 28
       overflows. The present ECO's two reroute passes on that pass
       (drt-10, drt-11) left 24,566 violations; drt-11 was not signed off.
   * - Top timing (``rseq_top:slack``, ``rseq_top:clocks``)
     - setup -284.2 ps at SS (2,725 of 23,462 endpoints, -110.8 ns in all),
       -74.0 ps at TT, output setup -59.0 ps at SS, hold -17.1 ps at FF;
       port registers up to 71.5 ps from their mean (limit 45.45 ps);
       clock-pin slew 120.95 ps at TT (61 pins over 60 ps)
     - The worst path runs from a slice's response into the merge's lane
       select, which the global route already missed by 199.1 ps.
   * - Top slew on the routed wires (``rseq_top:electrical``)
     - 460 pins over 0.32 ns at SS (0.4049 ns at a scan flop's enable), 125
       at TT and 114 at FF, in both modes
     - drt-9's ECO on the routed database repaired no slew; the present
       ECO repairs it on the global route's wires, not yet measured on a
       routed top.
   * - Flat timing of the unit (``flat_timing``)
     - func setup -280.6 ps at SS, func hold -17.4 ps at SS and -30.5 ps at
       FF, shift hold -8.2 ps at FF (top drt-9, slice drt-26)
     - The top's own timing, as above.
   * - Power at one header per four cycles (``power_ratios``)
     - 41.49% of full load, against 40%; idle 6.90% (top drt-9, slice
       drt-26)
     - The clock network keeps much of its power at a quarter of the header
       rate (the record of power by unit).
   * - Slice utilization (``slice_utilization``)
     - 59.44% routed (drt-26, fill and decap left out), against 56% within
       one point on the outline fixed at freeze
     - The write-combining buffer grew from 8 to 12 entries so that hits on
       lines that share one context SRAM are never retried.
   * - Hits on lines that share one context SRAM
       (``hit_throughput_shared_sram``)
     - 49.85% of offered headers, results up to 44 cycles after their
       headers, against one a cycle and 12 cycles
     - Each hit reads and writes its line's single-port SRAM; no mend fits
       the single-port SRAMs within the fixed outline.
   * - Full-load rate (``full_load_rate``)
     - 94.20% to 98.54% of offered headers over seeds 1 to 10, against the
       bench's 95% (seeds 2 and 9 under)
     - The remaining refusals come from slices with all 40 miss entries in
       use.
   * - Top cell count
     - 49,770 synthesized cells (the sign-off of drt-9), against a ceiling
       of 34,000 (the size check, which allows 1.5 times, passes)
     - The top's own logic came out at about 2.75 times the plan's 17,000
       cells.
   * - Hand-off views and reports
     - ``make handoff`` on drt-9 and drt-26: every view written and read
       back; the power report fails on the quarter-load share (41.51%), the
       IR report passes
     - The quarter-load power, as above; the views are not of a release
       build.

What integration must know
--------------------------

* The unit is not signed off at the top level, and the top-level figures
  above come from a database that is not the release's.
* The host-memory cache must answer each write within 200 cycles.
* The interconnect port that serves the unit is reset by the same
  ``core_rst_n``. Each clock runs while its reset is asserted, and
  ``reg_rst_n`` is held for 16 register-clock cycles before ``core_rst_n``
  is released at power-up.
* Two units that can see one key need ``BASE`` values whose context ranges
  do not overlap.
* The integration notes give two side-by-side placements that keep the pad
  phase that the unit's grid was planned with.
* The top's IR figure above is fed at the bump pads, 16 um pads on a 50 um
  grid per rail, as the integration notes give them; with the slice's own
  drop it is within the requirement's 2.4% on both rails (VSS 2.031%).
* The SRAM and register-file views are typical only, so each timing and
  power figure that involves an SRAM is an estimate. The GDS holds the SRAMs
  and register files as empty cells.

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Limit
     - Release run
   * - Sign-off verdict, ``rseq_slice``
     - SIGNOFF PASS
     - to be filled from the release run
   * - Sign-off verdict, ``rseq_top``
     - SIGNOFF PASS
     - to be filled from the release run
   * - Top setup slack at SS, functional
     - not negative
     - to be filled from the release run
   * - Top hold slack at FF, both modes
     - not negative
     - to be filled from the release run
   * - Top routing violations, DRC and LVS
     - none
     - to be filled from the release run
   * - Flat timing of the unit, setup and hold, both modes
     - not negative
     - to be filled from the release run
   * - Static IR drop per rail, slice, top and sum
     - 0.6%, 1.8% and 2.4%
     - to be filled from the release run
   * - Idle and quarter-load power
     - 15% and 40% of full load
     - to be filled from the release run
   * - Flops behind clock gates
     - at least 90%
     - to be filled from the release run
   * - SLVT cells, slice and top
     - at most 28%
     - to be filled from the release run
   * - Scan chains and flops that shift
     - 9 chains, every scan flop
     - to be filled from the release run
   * - Full-load rate, bench seed 1
     - 95%
     - to be filled from the release run
   * - Cells, slice and top
     - 44,000 and 34,000
     - to be filled from the release run
   * - ``core_clk`` and ``reg_clk`` pin latency, slow and fast views
     - none
     - to be filled from the release run
