Rosarno-SEQ verification
========================

We verify the unit against its specification at three points. The Python
reference model and the two Murphi models come before the RTL. The top-level
testbench then runs on the RTL and on every netlist, and the flow adds the
checks that need a layout. The testbench is written from the specification by
someone other than the RTL's author. This page is the plan. Results are recorded
in ``runs/`` and in the README.

Reference and protocol models
-----------------------------

The reference model implements the hash, the sequence check and the order
rules of *Rosarno-SEQ interface* (see *Rosarno-SEQ reference model*). Its own
tests run with ``make model-test``, and ``make cases`` writes the vectors that
the testbench replays from ``tests/cases``.

The message model and the pipeline model (see *Rosarno-SEQ protocol models*)
check ownership, data, order and deadlock at the smallest sizes at which
requests collide. They run with ``make model``, outside CI, and each must
finish within five minutes. Every counterexample that they find becomes a
case in ``tests/cases``.

Testbench
---------

The testbench drives the top level (``rseq_top``) and checks every result on
its own. It contains:

* a header source that offers headers at a set rate from a set of keys, with
  PSNs in order, with gaps, repeated or out of window, and that keeps to the
  valid/ready rules,
* a result sink with a programmable ``res_out_ready`` pattern,
* a memory on the AXI port that answers reads after 1,000 cycles and writes
  within 200 cycles unless a run says otherwise, returns responses out of
  order across IDs and can answer with SLVERR or DECERR,
* a register requester on ``reg_clk`` that keeps to the four-phase handshake,
* a scoreboard with its own model of the sequence check, and a watchdog.

Every run checks that each accepted header gets exactly one result, that
results of one key leave in acceptance order, and that every result field
matches the scoreboard. The memory checks the unit's side of AXI: single
beats, IDs unique among outstanding transfers, at most one read of a key at a
time, and no read of a key while its write-back is outstanding. Before a run
the memory holds the reference model's initial context for every key.

The testbench does not reach inside the design, uses no DPI and writes no
file. All runs together must take less than 40 seconds, because gate-level
runs and mutants repeat them many times. Each run ends with ``BENCH PASS``.
The slice level has no testbench of its own and is tested where it stands,
inside the top.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Traffic
     - Checks and figures
   * - ``workload``
     - A warm-up that misses once on every key, then an all-hit phase at one
       header per cycle, then a full-load phase offered at one header per
       cycle with 10% misses.
     - ``FIGURE hit_throughput_pct`` (accepted headers over the cycles from
       the first to the last acceptance of the all-hit phase, at least 100),
       the rate of the full-load phase, and the start and end of the
       full-load phase, which bound the activity for power.
   * - ``idle``
     - The warm-up, then the clock running with no traffic.
     - The start and end of the idle window for power.
   * - ``quarter``
     - The warm-up, then one header per four cycles with the full-load mix.
     - The start and end of the window for power.
   * - ``cases``
     - Replays every case in ``tests/cases``, those of the reference model
       and those made from Murphi counterexamples.
     - Each result equals the vector's expected result.
   * - ``resets``
     - Each reset alone in mid-traffic, held for exactly 16 cycles, with AXI
       reads and writes outstanding and a miss waiting for its fill. A
       register reset alone during an access. A header, a register access
       and an AXI response offered in the first cycle after each reset ends.
     - No port accepts a transfer while the logic behind it is in reset.
       ``hdr_in_ready`` stays low until the tag clear is done. Registers keep
       their values across a register reset. The waiting peer's next header
       is answered.
   * - ``axi``
     - Ready stalls on every channel, writes answered after 1,000 cycles,
       read and write errors, a fetch of a key whose write-back is
       outstanding. Evictions and a flush with ``AWREADY`` held until
       ``WVALID`` is high, then until the W beat has been taken. In
       ``requeue_pass`` a peer misses while the B response of its
       write-back is held for 200 cycles, and four new peers of its slice
       miss in the four cycles behind it.
     - Slower fills and no lost or reordered header. Error results for the
       waiting headers of a failed read, then a new fetch.
       ``WRITE_ERRORS`` counts failed writes. The fetch waits for the B
       response. Every write-back completes and carries its own key's
       context. In ``requeue_pass`` the four new peers are read before the
       waiting peer, which is read once, after its B response.
   * - ``flush``
     - A flush during a back-to-back stream of one peer, then a refetch and
       a retransmission. A flush with misses outstanding. A second write of
       ``FLUSH`` during a flush. ``FLUSH`` written in the first register
       cycle after power-up, and written with 40 contexts cached while a
       core reset of 16 to 25 cycles cuts the access, so that both flushes
       run during the tag clear.
     - Every cached context is written back once. ``hdr_in_ready`` is low
       and ``FLUSH`` reads 1 until the last B response. The retransmitted
       PSN is a duplicate. A flush during the tag clear writes nothing back,
       ends, and ``FLUSH`` then reads 0.
   * - ``limits``
     - New peers back to back until the miss entries, the free slots and the
       victim entries run out in turn. Hit streams of one header a cycle over
       32 lines of slice 1 in sets 4 apart and 8 apart, and over 32 lines
       that share one context SRAM. Five peers of one set missing at once.
       New peers of slice 0 offered without a break with a 1,000-cycle fetch,
       measured over two fetch latencies from one fetch latency after the
       40th read.
     - Retried headers keep their order and none is lost. The streams in
       sets 4 and 8 apart take 999 of 999 headers with every result within
       12 cycles. The shared-SRAM stream runs at 45% or more, retries
       nothing and loses no update. The refused fill is installed later.
       The sustained miss interval (``miss_sustained_interval_cycles``) is
       at most 31 cycles.
   * - ``replay``
     - Peers whose headers keep arriving during their own replay, one of
       them in every cycle. A fill into a set whose victim peer has a header
       one cycle behind. Headers of the filled set in every cycle around the
       fill. On every slice, a fill whose last park waits behind parks that
       two other slices make in the same cycles. Six to ten headers of one
       peer wait behind another peer's replay, and their resends then park
       beside new headers of a third, two parks a cycle. With six waiting
       headers the fill is moved one cycle at a time across 27 delays, and
       with seven to ten it is moved five cycles at a time.
     - Every parked header is replayed in order. The busy peer's entry is
       freed within a bound. The victim's last update reaches memory. A list
       is replayed only once its last park is written, in each of a slice's
       four replay request places. The merge's park queue does not
       overflow, which its own assertion checks.
   * - ``window``
     - The worked example of the sequence check, PSNs wrapping at 2^24 and
       the window edges, on single peers.
     - Each result against the scoreboard, which is itself checked against
       the worked example first.
   * - ``stress``
     - Random traffic with many new peers, stalls on ``res_out_ready`` and
       on every AXI channel, and a read latency that varies.
     - Completeness and order under contention.
   * - ``csr``
     - Every register, the unlisted addresses, writes to read-only
       registers, ``ACK_INTERVAL`` of 0, 1, 16 and 255 and a change during
       traffic, ``BASE_HI`` and ``BASE_LO`` in the AXI addresses.
     - Reset values, access types and counters against the testbench's own
       counts. Reads of ``ID`` and ``CONTROL`` cut by a core reset that
       starts 0 to 59.5 ns after ``csr_req`` in 0.5 ns steps return
       0x52530001, and 0x00003000 or 0x00001000.

Review findings
---------------

Each finding of *Rosarno-SEQ design review* has its own run or check.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Covered by
   * - Victim buffer at full load
     - ``workload``, ``axi``
   * - Reset behind closed clock gates
     - four-state reset simulation, gate-level runs, ``resets``
   * - Fills and evictions race the pipeline
     - ``flush``, ``replay``, pipeline model
   * - Replay overtakes its parks
     - both Murphi models, ``cases``, ``replay``
   * - Lookups dropped when resources run out
     - ``limits``, ``cases`` (``entries_full``), message model
   * - Core reset leaks through the ports
     - ``resets``
   * - Slice port over its signal budget
     - slice pin count at the first floorplan, global-route overflow in the
       spine at the top's first placement
   * - Gate-enable budget from the wrong clock point
     - slice timing run in both modes, flat timing
   * - SRAMs use up the top's IR share
     - IR estimate at the top's first placement, ir check at both levels
   * - Cell ceilings twice the estimates
     - cell count per level at the first synthesis, floorplan check
   * - Tag write of a fill behind one empty slot
     - pipeline model, ``replay``
   * - Write-combining buffer overflow on one SRAM
     - ``limits``, ``cases`` (``one_sram``)
   * - Fill with no legal victim
     - ``limits``, ``cases`` (``same_set``), both Murphi models
   * - Buffered context drains before use
     - pipeline model, ``cases``
   * - Retry of replayed headers
     - ``limits``, both Murphi models
   * - Busy peer kept in replay
     - ``replay``, ``cases`` (``busy_peer``)
   * - Hash bits that see every key bit
     - ``make model-test``, ``cases``

Coverage, mutants and netlists
------------------------------

``signoff`` holds the runs together to 90% of the RTL's lines and branches,
and to catching 26 of 30 mutants over all modules and 14 of 20 more in control
logic. Mutants are checked from the first landing whose testbench passes, and
each survivor is answered with a better test. Coverage is checked from RTL
freeze, and every exclusion carries its reason.

The same runs pass on the synthesized and on the final netlist of each level,
from three random starts and from all ones, with the slices' netlists inside
the top. The synchronized reset takes two clock edges to reach the logic, so
until then the flops run from their start values. The assertions of the top's
RTL therefore check only once the synchronized reset has been seen low
(``check_enable``). Without that, the slice's gate-level runs around the top's
RTL failed in their first cycle from seed 3 and from all ones, on the park
queue's occupancy assertion.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants below survive every run, and we found no input sequence that
shows them at the unit's ports. Each was applied by hand in a copy of the
RTL, where every run still passes, and read against the design. Their numbers
change with every edit of the RTL, so they are listed by place and change.
The slice is tested inside the top, so a change that shows only at a slice
output which the top ignores counts as hidden here.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Level
     - Change
     - Why no port shows it
   * - slice
     - The tag clear writes the pair bit or the left bit of the pseudo-LRU
       from the way of the last operation instead of zero
       (``context_store``).
     - The bits of a set are read only by a fill that finds all four ways
       valid. After the clear every way is invalid, a way becomes valid only
       through a fill, and each fill writes the pair bit and the bit of its
       own pair. By the time all four ways are valid, every bit of the set
       has been written again since the clear.
   * - slice
     - ``resp_id``, or ``resp_set`` and ``resp_tag``, keep their last value
       through a reset instead of falling to zero (``rseq_slice``).
     - The change shows at the slice port only while ``resp_valid`` is low.
       The merge loads these fields only with ``resp_valid``, and every
       response that uses them (a result, park or retry for ``resp_id``, an
       eviction for ``resp_set`` and ``resp_tag``) loads them in the same
       edge. Only a testbench of the slice alone could see it, and the slice
       port does not define these outputs while ``resp_valid`` is low.
   * - slice
     - Every operation writes the fields of one miss entry while it is the
       lowest free one, not only a header that may allocate it
       (``miss_status``).
     - No logic reads the fields of a free entry, because the match, the
       excluded ways and both requests all need a state other than free. The
       allocation writes every field again.
   * - top
     - Bit 2 of a fetch queue's count stuck at zero when the count falls
       (``context_fetch``).
     - A slice holds four miss credits and gets one back only when its
       request leaves for its AXI read, so the count never exceeds four. A count
       that falls goes from 1 to 4 down to 0 to 3, whose bit 2 is zero.
   * - top
     - The root clock gate of ``u_slice0`` held open through its test
       enable (``clock_gate``).
     - The gate already opens in every cycle in which a register of the
       slice can change: while the dispatch drives the slice and in the
       cycle after, while the slice's busy flop is set, and during reset.
       The extra clock edges change no register and cost only power.
   * - top
     - ``resp_status``, ``resp_ack`` and ``resp_error`` of ``u_slice0``
       loaded in every cycle instead of with results only
       (``rseq_slice``).
     - The merge reads these fields only for result responses, which load
       them in the same edge.
   * - top
     - The walk of a flush starts without clearing its per-slice wait flags
       (``slice_dispatch``).
     - The flags are zero after reset, and a walk ends only when all of
       them are zero again, so they are already clear when the next walk
       starts.

Project checks
--------------

``signoff`` does not measure everything that the specification asks for. The
rest is covered by short scripts of our own. Each of them fails on a missing
input, and each is seen to fail once on a bad input before it is trusted.
Until a check passes, its miss stands in ``signoff/pending`` under the check's
name.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Check
     - What it does
     - Pass
   * - ``scan_shift``
     - Shifts a pattern through every chain of the final netlists, the slice
       alone and the top with its slices, in shift mode.
     - The pattern returns after the chain's length, inverted by its parity.
   * - ``reset_xprop``
     - A short four-state simulation (Icarus) from an unknown state through
       each reset.
     - No control output (``hdr_in_ready``, ``res_out_valid``, the AXI
       valids and readies, ``csr_ack``) is unknown after reset.
   * - ``flat_timing``
     - Times the top's final netlist linked with each slice's, with every
       level's extracted parasitics, in both modes at SS and FF.
     - Setup and hold slack are not negative, ``gate_en`` paths included.
   * - ``power_ratios``
     - Simulates the final routed netlist with the ``workload``, ``idle`` and
       ``quarter`` runs and reports standard-cell power in each window.
     - Idle at most 15% and quarter load at most 40% of full load.
   * - ``gated_flops``
     - Counts the flops whose clock comes through a clock gate in each final
       netlist.
     - At least 90% of the unit's flops.
   * - ``sram_accesses``
     - Counts the cycles with an SRAM enabled during the all-hit phase and
       divides by the results of that phase.
     - At most 3.
   * - ``slvt_share``
     - Counts SLVT cells in each final netlist.
     - At most 28% of the cells at each level.
   * - ``floorplan``
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers.
     - Every rule holds.
   * - ``ir_estimate``
     - Static IR at the top's first placement, with the SRAM powers used for
       IR and estimated cell power.
     - At most 1.8%.

Where checks run
----------------

CI runs on every landing and aims at 20 minutes. It runs ``signoff run
--only lock,design,bench`` at both levels, with mutants and later coverage as
above, the flow of the slice through global placement, ``signoff run
--early`` on each level, and the ``floorplan`` check. The flow step fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply.

``make signoff`` rebuilds every level from a clean checkout to GDS, runs
``signoff`` on each and then the project checks. It takes hours and runs
outside CI. ``make model`` also runs outside CI.
