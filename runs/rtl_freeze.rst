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
