Rosarno-SEQ 1.0 release note
============================

Rosarno-SEQ 1.0 is the receive sequence-context cache of our HPC network
adapter, delivered as one hard macro, ``rseq_top``, of 898.56 x 159.30 um on
ASAP7 at 1.1 GHz. It holds four hardened slices (``rseq_slice``, a 4-way,
256-set context cache each) above the spine logic, with 29 SRAMs in all, and
the adapter places two units, one per port. The ports and registers are
specified in *Rosarno-SEQ interface*, and *Rosarno-SEQ integration notes*
says how to place, clock, reset and supply the unit.

Release 1.0 is not signed off. The slice passes its whole sign-off, and the
top does not. The figures below come from the runs that they name. The
release run (``make signoff`` from a clean checkout) has not been made yet,
and its figures are left to be filled in the last table.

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
     - SIGNOFF PASS, 27 checks (setup +3.9 ps at SS, hold +5.7 ps at FF)
     - slice drt-18
   * - Hit throughput
     - one header a cycle
     - 100.00%
     - bench ``workload``
   * - Hit latency without contention
     - 12 cycles
     - 10 cycles
     - bench ``workload``
   * - Coverage and mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - pass at both levels (top 28 of 30 and 18 of 20, slice 27 of 30 and
       18 of 20)
     - ``make bench-top``, ``make bench-slice``
   * - SRAM accesses per hit header
     - at most 3
     - 3.000
     - ``check-sram_accesses`` on the RTL
   * - Flops behind clock gates
     - at least 90%
     - 97.74% of the unit
     - top drt-5, slice drt-12
   * - SLVT cells
     - at most 28% a level
     - slice 9.30%, top 0%
     - top drt-5, slice drt-12
   * - Idle standard-cell power
     - 15% of full load
     - 12.16%
     - top drt-5, slice drt-12
   * - Slice outline and utilization
     - 56%, about 2:1
     - 56.19%, 217.19 x 109.89 um
     - slice drt-13
   * - Channels between slices
     - at most 10 um
     - 7.98 to 8.03 um
     - top drt-5
   * - Slice static IR drop
     - 0.6% a rail
     - VDD 0.445%, VSS 0.555%
     - sign-off of slice drt-13
   * - Scan shift
     - every chain
     - 9 chains, 37,967 of 37,967 scan flops
     - top drt-5, slice drt-12
   * - Control outputs after reset, four-state
     - no unknown
     - pass
     - ``check-reset_xcheck`` on the RTL

Open
----

Items with a key in brackets stand in ``signoff/pending`` under that key,
with the same figure. The top's routed database is still drt-5, from
placement place-27, which missed the placement target by 67 ps and had one
detailed-route pass. The top's placement now
meets that target (place-37, functional WNS 0.0 ps against -45 ps), but no
clock tree or route has been built from it, so most of the top's figures
below are those of the older database.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure
     - Cause
   * - Top routing (``top_routing``)
     - 75,546 violations after one detailed-route pass (drt-5)
     - The router's later passes were not run, on a placement that missed
       its target and a global route that left 40 overflows.
   * - Top sign-off (``top_signoff``)
     - SIGNOFF FAIL, 17 checks passed (drt-5). Setup -356.3 ps at SS, hold
       -82.1 ps at FF, 1,507 LVS shorts, slews up to 18.6 ns
     - Mostly the unfinished route. The gate-level runs stop on a slice
       assertion from all-ones starts, and the guard for it needs the slice
       rebuilt from synthesis. The equivalence items are the slices' scan
       inputs, which the stitching rewires. The RTL comparison's 1,714
       register next states were not read further.
   * - Flat timing of the unit (``flat_timing``)
     - func setup -356.3 ps at SS, func hold -99.0 ps at FF, shift hold
       -82.1 ps at FF
     - The same routed top (drt-5, with slice drt-12).
   * - Power at one header per four cycles (``power_ratios``)
     - 46.17% of full load, against 40%
     - The clock network keeps 10.8 of its 18.6 mW at a quarter of the
       header rate. Which clock gates stay open was not traced.
   * - Static IR drop of the unit (``ir_drop``)
     - sums of 2.829% (VDD) and 2.841% (VSS) against 2.4%. The top alone
       has 2.384% and 2.286% against 1.8%.
     - The top's worst drop is at a victim-buffer register file in the
       spine, measured on the unfinished route.
   * - Full-load rate (``full_load_rate``)
     - 91.52% to 97.46% of offered headers over seeds 1 to 10, against the
       bench's 95%
     - Not traced at 40 miss entries. At 32 entries the slices ran out of
       miss entries.
   * - Top cell count
     - 46,821 synthesized (place-21), against a ceiling of 34,000
     - The top's own logic came out at 2.75 times the plan's 17,000 cells.
       The size check allows 1.5 times the ceiling, so it passes.
   * - Top LEF and Liberty
     - not written
     - No flow step writes them yet, so the chip has no abstract or timing
       view of the unit and its clock latencies are open.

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
* The top's sign-off feeds its IR run along the whole M9 straps rather than
  at the pads, so the drop with the chip's pads alone will be at least as
  high as the figure above, and the chip's own IR run decides.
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
