Three design faults mended, slice built again (cts-12, cts-13, grt-12)
======================================================================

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

Not run in this round: the slice's detailed route and sign-off, and any
build of the top on the mended RTL, so no top layout, sign-off, flat timing,
power ratio or IR figure is of this RTL.
