RTL freeze
==========

The RTL is frozen at the commit that adds this record. Its logic is that of
commit 04213a5 (top RTL round 4), from which every routed run here was made
(drt-7 and drt-8 of the slice, grt-7 and drt-4 of the top). One change came
after those runs: the top's assertions check only once the synchronized
reset has been seen (``check_enable``), because the slice's gate-level runs
failed without it. Synthesis removes assertions and that flop with them, so
the netlists stand; the top has not been synthesized again to show it.

From here on an RTL change needs a reason from a report, a review finding or
a failing test, and the commit that makes it names that reason.

Slice area and outline
----------------------

The slice's measured area comes from its routed database (drt-7, the final
stage's database, read with odb; the later routes change no cell area, and
threshold swaps keep each cell's footprint):

=============================  ==============
item                           area
=============================  ==============
standard cells with taps       5,935.2 um2
five SRAMs                     7,022.4 um2
total                          12,957.6 um2
core of the current outline    212.814 x 106.380 um (22,639.2 um2)
utilization                    57.24%
=============================  ==============

At the specification's 56% the core needs 23,138.6 um2. Kept near 2:1 on the
row grid (0.27 um rows, 0.054 um sites), that is a core of
215.35 x 107.46 um (398 rows), and with the 1.08 um margins on each side a
die of 217.51 x 109.62 um. Four slices with 8 um channels then take about
894 um of the top's width. The slice's current outline stays until the next
floorplan change, since moving it means a new placement of both levels.

Known reasons for changes after freeze
--------------------------------------

* Top placement timing: place-24 (the frozen RTL with the routed slice's
  views) misses the -45 ps placement target by 272 ps (functional WNS
  -316.8 ps at SS, TNS -22.1 ns over the worst 2,346 endpoints), on the
  gate-enable, reset and merge paths that the top's timing record describes.
* Power at one header per four cycles (47.30% against 40%, an estimate
  without parasitics), which sits mostly in the slices' clock tree and port
  logic.

* Slice assertions enabled by the reset input alone. The top's whole
  sign-off run on drt-5 failed all 24 of its gate-level items: from seed 3
  and from all ones, the top's synthesized netlist around the slices' RTL
  stopped in cycle 0 on a miss-table assertion (``miss_status.sv``, an
  entry's fill outside its fetch state in ``u_slice2``), because the slice's
  assertions check whenever the reset input is high, and it starts high
  when the top's flops start at one. The top's own assertions already wait
  for ``check_enable``. The same guard in the slice's five files was tried
  and not kept: the slice synthesized with it came out at 36,921 cells
  against 37,025 (the frozen RTL synthesized again gives the committed
  netlist bit for bit), so it needs the slice built again from synthesis.

Changes after freeze
--------------------

* ``result_merge``: the direct result's one-hot table select. Reason: the
  top's placement record (place-29, functional setup -75.3 ps at SS against
  the -45 ps placement target), whose 23 worst endpoints were the registered
  select ``direct_select``, formed from slice 0's and slice 3's ``resp_id``
  after about 280 ps of wire by the replayed-flag lookup, the choice between
  the slices and the decode. Each slice's id is now decoded into a one-hot
  register of its own on the way in (96 flops, loaded with the id), and the
  select is one AND-OR of those registers by the registered choice, in front
  of the table read, whose path from the old select register had 78.9 ps of
  slack on place-29. Which result goes out, and when, is unchanged: the
  top's bench gives the same figures as before the change (hit latency 10
  cycles, full-load rate 97.74%, seed 1).

The following changes all answer the top's placement runs place-33 to
place-36a (recorded in ``rseq_top/place-37.rst``), each against the -45 ps
placement target. The top's bench passes after each of them.

* ``victim_buffer``: the AW address. Reason: place-33's worst endpoint
  (``axi_awaddr[62]``, -77.5 ps), a 60-bit sum of the base and the key into
  the address register under its north-edge pin. The key is now added to
  the low 40 base bits only, and the carry picks the upper 20 bits or their
  increment, which is formed from the base in the cycle of the register-file
  read (as the fetch's read address already was). With the sum still in
  front of the address register, the 40-bit carry and its wire left
  ``axi_awaddr[56]`` at -56.2 ps (place-34b) and -75.1 ps (place-34), so the
  sum is now registered beside the adder and the address register takes
  only the carry's choice. AW and W are offered four cycles after the
  register-file read instead of three, and the next write-back's read waits
  one cycle longer: the bench's full-load rate went from 97.74% to 97.42%
  and its miss interval at full load from 38.1 to 40.4 cycles (seed 1); the
  other figures are unchanged.
* ``victim_buffer``: the B ID and error bits load with every valid B beat,
  without the ready term, which removes the reset from the B pins' paths;
  only the registered handshake reads them. Bench figures unchanged.
* ``slice_dispatch``: ``gate_en`` is the OR of two flops at the slice's
  clock pin, one for the port registers and the slice's reset flop, one for
  the dispatch's own terms. Reason: ``gate_en[0]`` at -73.6 ps on place-33
  and -156.7 ps on place-34a, whose one OR tree ran from the port registers
  at slice 0 to the middle of the spine and back (about 750 um). The
  function is unchanged (same next value, both flops set in reset); the
  bench's figures are unchanged, and its assertion that ``gate_en`` is high
  in every cycle of a slice reset and the one after holds. The placement
  flow's reset-term split of the single flop's input (place-33) is removed
  with it.
* ``context_fetch``: ``axi_rready``'s room condition is registered, loaded
  from the fill states of the next cycle and the beat that the pins hand
  over. Reason: ``axi_rready`` at -61.4 ps on place-34 (fill-state decode,
  count and compare ahead of the output's 379 ps). An assertion checks in
  every bench run that the register equals the condition formed from the
  current fill states; with the register fed the current beat flag instead
  of the next one, the bench stopped on it in every run (seen once, not
  kept). Bench figures unchanged.
* ``context_fetch``, ``victim_buffer``: ``axi_arvalid``, ``axi_awvalid`` and
  ``axi_wvalid`` are gated by ``core_rst_n`` at the port instead of by the
  synchronized reset. Reason: the synchronizer's output to those pins was
  -67.8 ps (``axi_arvalid``) and -51.9 ps (``axi_wvalid``) on place-34c,
  since the synchronizer also drives the whole reset tree. The registers
  behind the valids are cleared from the second cycle of the synchronized
  reset, and the port reset lasts at least 16 cycles, so the valids are low
  in every cycle of the synchronized reset as before, and now also from the
  moment the reset reaches the port, as the AXI interface asks of a master.
  ``axi_bready`` and ``axi_rready`` keep the synchronized reset, since the
  logic behind them is in reset until it ends. Bench figures unchanged.
* ``context_fetch``, ``slice_dispatch``: the low beat of a fill is chosen
  for each slice from the fill states alone (the slice's lowest ready
  entry), and the offer only enables the slice's port register. Reason:
  ``fill_data`` at -62.1 ps (place-34) and -57.6 ps (place-35), from
  ``victim_reserved`` through the dispatch's ``fill_open``, the fetch's
  offer and the 4-to-1 data choice, then about 500 um to slice 0's port
  register. The offered entry is always the lowest ready entry of its slice,
  since all of one slice's ready entries are eligible or none is; an
  assertion in the dispatch checks in every bench run that the per-slice
  choice equals the offered data and error flag, and stopped the bench when
  the choice was made from the highest entry instead (seen once, not kept).
  Bench figures unchanged.
* ``csr_regs``, ``context_fetch``, ``victim_buffer``: the upper 20 base bits
  plus one are a register of the register block, written together with the
  base, and the fetch and the victim buffer copy it where they copy the
  base, instead of each adding one to their copy. Reason: the fetch's
  increment ``lookup_base`` to ``lookup_high_next`` at -242.3 ps (place-36)
  and -102.1 ps (place-36a), its OR tree placed at the south edge about
  350 um from both its flops; on place-36a every other endpoint was at
  -16.3 ps or better. An assertion checks in every bench run that the
  register equals the base's upper bits plus one, and stopped the bench
  when it was written as plus two (seen once, not kept). Bench figures
  unchanged.

The same records moved one constraint: ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid``, once gated by ``core_rst_n`` at the port, were timed from
that pin under its 909 ps maximum delay less the AXI output budget, and
missed by up to 51.6 ps (place-35) on the wire from the south edge to the
north edge. The functional constraints now hold that path false, with the
reason in the constraints file: the interconnect is reset by the same pin,
and the rise of the reset reaches no valid, whose registers are still held
clear by the synchronized reset.

Closure round: slice power, full-load rate, AXI write order
-----------------------------------------------------------

These changes were made together before the slice was built again from
synthesis (drt-19). Each passes the top's bench (``signoff run
signoff/rseq_top.toml --only lock,design,bench``); the figures quoted are of
its workload run at seed 1.

* Slice assertions: every assertion of the slice checks only once
  ``check_enable`` has seen the reset, as the top's do (the reason is the
  gate-level failure in the entry above). ``check_enable`` moved to
  ``rtl/common`` so that both levels read it.
* ``victim_buffer``: ``axi_awvalid`` and ``axi_wvalid`` rise together and
  each falls on its own handshake. Reason: the interface's write-order rule.
  The W beat was offered only after the AW handshake, and an AXI manager
  must not wait for AWREADY before it raises WVALID, so a subordinate that
  waits for WVALID before AWREADY (which AXI allows) would hang the port.
  The bench's ``axi`` run now has subordinates that raise AWREADY only with
  or after the W beat. On the old RTL it hangs there (the flush never ends,
  the watchdog fires after 100,000 cycles). Full-load rate 97.42% to 97.74%.
* ``context_fetch``: a miss whose key still has a write-back outstanding
  goes back to the end of its slice's fetch queue instead of holding the
  lookup stage, and a slice's miss credit comes back when its miss leaves
  for AR. Reason: the bench's 95% full-load check failed on seeds 3, 6, 9
  and 10. A bench-side probe (not committed) attributed every refused
  cycle of the full-load window: all came from the in-flight table running
  out of entries while one or two slices had all 40 miss entries in use, and
  behind that the fetch's lookup stage was held by re-fetches of recently
  evicted peers for 28.6% of the window at seed 1 (about 18 waits of 90
  cycles), which stopped every slice's reads. An assertion checks that no
  fetch queue overflows; with the credit returned the old way it fired on
  seeds 4 and 5 (seen once, not kept). The protocol model takes the same
  decision (*Rosarno-SEQ protocol models*, Decisions), and the ``axi`` run
  has the directed case ``requeue_pass``, which fails on the old RTL. The
  full-load rate at seed 1 is 98.34%. Over seeds 1 to 10 it is 94.20% to
  98.54% (2 of 10 below 95%, against 4 before). Over 100 seeds the probe
  counted 49 below 95% before and 15 with the change, and the remaining
  misses are again almost all time with a slice's 40 entries in use, so the
  row stays pending (``runs/miss_entries.rst``).
* ``context_store``: the 768 pseudo-LRU bits have a clock gate of their own,
  opened by a touch or the tag clear. ``miss_status``: the entries' own
  flops (state, flags, way, head, tail) are behind one gate opened by any
  operation at cycle 5, an issue or the reset, each taken from a flop; the
  entry and replay picks load only while an entry waits or a pick is held,
  and the bypass registers only for a header at cycle 5 and the cycle after.
  Reason: the power ratio at one header per four cycles (46.17% against 40%
  on the routed netlists). 1,445 of the slice's 6,825 flops ran on the root
  clock alone, and the root gate was open in 98% of full-load cycles and 52%
  to 56% of quarter-load cycles (the estimate below), so they drew clock
  power in every such cycle. A gate for each of the 40 entries was tried
  first and not kept: its enable took the late match, and after the clock
  tree's repair it missed setup by 88.9 ps. With the reset port in the one
  gate's enable it missed by 69.4 ps, since the port's budget counts from the
  registers' clock and the gate's own edge comes about 300 ps earlier.

* ``rseq_slice``: the response fields' load enables take the reset one
  cycle late from a flop (``late_reset``), as the miss table's gates
  already did, and the fields load zeros in the cycle after release that
  the late reset keeps their gates open. Reason: drt-20 missed setup by
  4.9 ps at SS on one endpoint, the reset port into the enable of the park
  fields' clock gate; with the port's budget counted from the registers'
  clock, a gate's earlier edge leaves the port no time. A timing query on
  drt-20 (every clock gate's enable from ``core_rst_n``) found four: the root
  gate (a two-cycle path with its own proof) and three response-field gates
  (-4.9, +9.3 and +61.4 ps). A reset lasts at least 16 cycles, so the
  fields still see 15 edges in it. The bench at the slice's level passes
  (bench, coverage and mutants, the slice's bench run of this round).

* ``rseq_top``: the spine's units (all but the ingress, the in-flight
  table, the register bridge's core side, the reset synchronizers and the
  gate's own flops) run on a clock gated at the root. The gate opens in the
  cycle after a header is taken, for a register access, or while the
  dispatch is not quiet, a result waits at the port, a write-back is
  outstanding, a slice gate is open, or a flush or the tag clear runs, and
  it stays open 16 cycles after the last of these. A first version also
  gated the ingress and the table and opened for the header in the cycle
  that it was taken; on its clock tree (place and cts on the placed slice's
  views, not kept) the gate's enable missed setup by 1,013 ps, through the
  header's handshake and ``hdr_in_ready``. Now the enable comes from flops
  alone. On that version's tree (cts without repair, not kept) it still
  misses by 777 ps: the tree builder hangs the gate on the port's own tree
  at 142 ps at SS, ahead of the 17 delay stages that hold the spine's flops
  back to the slices' latency, while the flops that form the enable are
  clocked at about 736 ps. The clock tree must feed the gate behind those
  stages (open, with the top's clock tree). Reason:
  idle power. The top's clock tree ran in every cycle at every load (about
  3.9 mW of the routed netlists' 6.03 mW idle power), and the slice change
  above lowers full load, which raises the idle ratio toward its 15%. An
  assertion checks in every bench run that no slice response or request and
  no AXI R or B beat arrives while the gate is closed; with the write-backs
  left out of the gate's condition, it stopped five of the bench's runs
  (seen once, not kept). Bench figures unchanged.
* ``rseq_top``: the spine's root gate takes the reset through
  ``spine_busy``, which the reset sets, instead of straight from the
  synchronizer. Reason: with the gate copied along the spine so that it
  stands as deep in the tree as the flops that form its enable (the tree
  step, runs/rseq_top/cts_root_gate.rst), a trial tree (cts-9, no repair)
  still missed the enable by 1,558 ps, 700 ps of it from the synchronizer's
  flop through the spine's reset tree. A core reset lasts at least 16
  cycles, and the gate is open from its second cycle, so the spine's flops
  still see 15 edges in it. The top's bench passes (bench, coverage and
  mutants, with the known survivors).
* Top synthesis: enables of four flops or more get a clock gate (eight
  before). 859 of the top's 10,826 flops had no gate, mostly registers of
  four to seven bits (queue pointers and counts, the result-order entries,
  the dispatch's list pointers); with four, 381 have none, behind 98 more
  gates.

Estimate of the slice change, on the top's placed netlist (place-37) with
the slice after its clock tree (the frozen RTL and this round's, each
synthesized, placed and given its tree with the committed slice flow),
without parasitics, TT (``scripts/power_ratios.py --no-parasitics``):

=====================  ==============  ==============
standard cells (mW)    frozen RTL      this round
=====================  ==============  ==============
full load              29.988          22.998
idle                   1.984           1.928
quarter load           13.430          8.451
idle / full            6.62%           8.38%
quarter / full         44.78%          36.74%
=====================  ==============  ==============

The estimate has neither the top's clock tree nor any wire, so its ratios
are not the routed ones. Taken off the routed netlists' figures (full load
49.63, quarter load 22.91 and idle 6.03 mW, top drt-5 with slices drt-12),
the same savings would give about 42% at quarter load and 14% idle, so the
slice change alone does not meet the 40%.

Closure round: the reset at the AXI read port
---------------------------------------------

* ``context_fetch``: ``fetch_started`` counts the AR handshake from
  ``ar_valid_q`` and ``axi_arready`` instead of from the port's
  ``axi_arvalid``. Reason: ``axi_arvalid`` is ``ar_valid_q`` gated by the
  port reset, so the unsynchronized ``core_rst_n`` reached the count's flop
  and the top's whole sign-off run on drt-6 failed ``crossings`` there. The
  two forms differ only between the port reset and the synchronized reset
  two to three cycles later, which clears the count and every read in
  flight. The top's bench passes with the change (bench, coverage and
  mutants in one run, with the same two survivors as before, and the same
  figures at seed 1, full-load rate 98.34%). The crossing check itself needs
  a netlist, so it is judged at the next top build's sign-off.

Closure round: three design faults and their builds
---------------------------------------------------

The three fault mends and their bench tests are described in the record of
the design faults (runs/design_faults.rst). The changes that the builds of
the mended RTL then asked for are these.

* ``write_combine_buffer``: the drain's entry select starts from the entry
  flops alone, and the cycle-8 result joins at the last mux. Reason: the
  first slice build of the mended RTL stopped in the clock tree's repair at
  -109.8 ps on the insert's gating of a 12-way select into the context
  SRAM's write data.
* ``rseq_top``: a register request wakes the spine's root gate as the
  bridge's pending request, without the core reset. Reason: the core reset
  brought the reset synchronizer's buffer tree into the gate's enable
  (cts-19, -220.3 ps at the root gate's enables).
* ``rseq_slice``: the multi-bit response fields are cleared by the late
  reset alone, while ``resp_valid`` and the one-bit flags keep the port's
  reset. Reason: on drt-25, 62 of the 83 setup misses at SS ran from
  ``core_rst_n`` into ``resp_data`` (-53.0 ps). The fields can load one
  more value in the first cycle of a reset, with ``resp_valid`` low, and
  are zero from the second. ``make bench-slice`` and ``make bench-top`` pass
  with the change.
