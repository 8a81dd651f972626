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
sign-off on drt-26, but misses its 56% utilization (59.44% routed). ``make signoff``
from a clean checkout of commit 2c2b1ca builds the top of the present RTL
to GDS, and the top's whole sign-off in it ends SIGNOFF FAIL on its slack
(setup -284.2 ps at SS), clocks, electrical, routing, DRC, LVS (1,536
shorts) and record checks, as the table below gives from that run's
printout (its report was not read). The figures below come from the runs
that they name. Commit 2c2b1ca is no release commit, ``signoff run
--release`` has not been made, and the last table is left to be filled
from the release run.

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
     - SIGNOFF PASS, 28 checks (setup +13.3 ps at SS, hold +5.4 ps at FF,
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
     - top drt-6, slice drt-22
   * - SLVT cells
     - at most 28% a level
     - slice 9.10%, top 0%
     - top drt-6, slice drt-26
   * - Idle standard-cell power
     - 15% of full load
     - 8.32%
     - top drt-7, slice drt-22
   * - Slice outline
     - about 2:1
     - 217.19 x 109.89 um (1.98:1)
     - slice drt-26
   * - Channels between slices
     - at most 10 um
     - 7.98 to 8.03 um
     - top drt-6
   * - Slice static IR drop
     - 0.6% a rail
     - VDD 0.444%, VSS 0.554%
     - sign-off of slice drt-26
   * - Control outputs after reset, four-state
     - no unknown
     - pass
     - ``check-reset_xcheck`` on the RTL

Open
----

Items with a key in brackets stand in ``signoff/pending`` under that key,
with the same figure. The top's figures come from its whole sign-off in
``make signoff`` on a clean checkout of commit 2c2b1ca, as that run printed
them (three items of each check; its report was not read). The project
checks that need both levels' routed netlists were last read on the top's
drt-8, of the RTL before the top's last change, with the slice's drt-23,
unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure
     - Cause
   * - Top routing (``top_routing``, ``rseq_top:routing``, ``rseq_top:drc``,
       ``rseq_top:lvs``)
     - 41 rule items of the routing check fail (corner spacing on M2 11, M3
       14 and M4 24 among them), 21 DRC rules (M2.S.6 8, M3.S.6 10, M3.W.1
       16 among them) and 1,536 LVS shorts, some of them VDD to VSS
     - The top gets one detailed-route pass, and the flow routes none of
       its leftovers again; its global route on 8 threads left 28 overflows
       (grt-18).
   * - Top timing (``rseq_top:slack``, ``rseq_top:clocks``)
     - setup -284.2 ps at SS (2,725 of 23,462 endpoints, -110.8 ns in all),
       output setup -59.0 ps at SS, setup -74.0 ps at TT; port registers
       69.7 ps from their mean at SS (246 of 732 over 45.45 ps); clock-pin
       slew 120.95 ps at TT (61 pins over 60 ps)
     - The worst path runs from a slice's response into the merge's lane
       select, as at global route on 8 threads (grt-18, -199.1 ps).
   * - Top slew on the routed wires (``rseq_top:electrical``)
     - 460 pins over 0.32 ns at SS (0.4049 ns at a scan flop's enable), 125
       at TT and 114 at FF
     - The top's ECO on the routed database repairs no slew.
   * - Top record (``rseq_top:record``)
     - cell area 9,962.3 um2, excepted endpoints 3,083 and power 252.23 mW
       against drt-6's 9,617.5, 3,191 and 245.91 in ``runs/signoff.csv``
     - No whole run of the top of the present RTL has been made with
       ``--record``.
   * - Flat timing of the unit (``flat_timing``)
     - func setup -359.9 ps at SS, func hold -2.4 ps at SS and -42.7 ps at
       FF, shift met (top drt-8, slice drt-23)
     - The top's own timing, as above.
   * - Power at one header per four cycles (``power_ratios``)
     - 40.33% of full load, against 40%; idle 7.17% (top drt-8, slice
       drt-23)
     - The clock network keeps much of its power at a quarter of the header
       rate (the record of power by unit).
   * - Static IR drop of the top (``top_ir_at_bumps``)
     - fed at the bump pads on drt-8: VSS 2.581% and VDD 1.95% against the
       top's 1.8% share; with the slice's drt-23 VSS 3.119% and VDD 2.378%
       against 2.4%; with the register files' own straps (built by the
       flow to global route, not routed), the same check on drt-8's grid
       rebuilt reads VSS 1.4729% and VDD 1.0266% with each slice at
       drt-23's 41.5 mW, 2.011% and 1.455% with the slice's own drop
     - The top's worst drop was at a victim-buffer register file in the
       spine, on M6 between the spine's M7 straps and on M8 and M9 out to
       the pads.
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
     - 49,372 cells in the synthesis report of drt-7's netlist, against a
       ceiling of 34,000 (the size check, which allows 1.5 times, passes)
     - The top's own logic came out at about 2.75 times the plan's 17,000
       cells.
   * - Hand-off views and reports
     - ``make handoff`` not run on drt-7
     - The views and the power and IR reports are written only from a
       release build.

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
  grid per rail, as the integration notes give them, and with the slice
  misses the requirement's 2.4% on VSS.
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
