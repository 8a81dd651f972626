Rosarno-SEQ design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked with the requirements and the plan alone. They walked ordinary
traffic, limits, errors, resets and budgets through it and reported only
faults that they could show with a failing case. A second review of the same
kind covered the lookup pipeline once its cycle table was written. The last
rows are faults that we found ourselves: in the hash, at the AXI reset, and
in the merge's park queue while writing a test for a surviving mutant.

Every fix is in the specification pages. The last column names the testbench
run (``+test=...``), model or flow step that must show the fault is gone.

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Victim buffer at full load
     - At one header per cycle with 10% misses a warm cache evicts a context
       on every fill, 0.1 a cycle. Held until a B response 1,000 cycles
       later, that needs 100 victim entries. With 32, fills stall and the
       unit runs at about 0.32 headers a cycle, so full-load power would be
       measured at a third of full load.
     - high
     - The host-memory cache must answer a write within 200 cycles, which
       keeps about 20 entries busy at full load. A full victim buffer holds
       back fills only, never hits.
     - ``+test=workload`` sustains full load with writes answered within
       200 cycles. ``+test=axi`` answers writes after 1,000 cycles and
       checks that no header is lost or reordered.
   * - Reset behind closed clock gates
     - A core reset arrives while miss entry 7 of slice 1 waits for its
       fill. Nothing enables that entry's gate, so it stays valid while the
       fetch is forgotten, and the peer's next header parks behind it and is
       never replayed. At power-up an idle slice sees no clock edge during reset.
     - high
     - Every gate enable is ORed with the synchronized reset, ``gate_en`` is
       high during reset, and a reset lasts at least 16 cycles.
     - Four-state reset simulation, gate-level runs from random starts,
       ``+test=resets`` (core reset while a miss waits for its fill, then
       that peer's next header).
   * - Fills and evictions race the pipeline
     - A flush reads a line while a header of that peer one cycle ahead
       moves the expected PSN from 1000 to 1001. The victim carries 1000, and
       after a refetch a retransmitted PSN 1000 is accepted again. In a
       second case a fill picks peer Q's way and Q's next header reads the
       tag word before the single-port SRAM has taken the fill's write, so
       it hits the old tag and overwrites the new peer's context.
     - high
     - Fills and flush evictions are operations of the lookup pipeline. The
       victim's context comes from the cycle-7 select, the fill replaces the
       line's write-combining entry, and the dispatch leaves empty slots
       behind the fill so that the tag write comes first.
     - ``+test=flush`` (flush during a back-to-back stream of one peer,
       refetch, retransmission), ``+test=replay`` (fill into a set whose
       victim peer has a header one cycle behind), pipeline model
       (``make model``).
   * - Replay overtakes its parks
     - Peer P has H0 waiting, H1 parks in cycle c and the fill lands at
       c + 1. The replay request reaches the early-header buffer at c + 4,
       before H1's park has written the link behind H0, so the buffer follows
       a stale link. H1 is never replayed, its entry is never freed and P
       stops. A header that parks while its list replays is never requested.
     - high
     - Results, parks and replay requests leave the slice in one stream in
       lookup order. An entry remembers the first slot parked after its
       replay request and requests replay from it when the old tail's replay
       passes.
     - Both Murphi models (``make model``), one test in ``tests/cases`` for
       each counterexample (``+test=cases``), ``+test=replay`` (a peer whose
       headers keep arriving during its own replay).
   * - Lookups dropped when resources run out
     - Slice 0 has one free miss entry and three new peers arrive back to
       back. The first takes the entry, the stop reaches the dispatch two
       cycles later, and the second has nowhere to go.
     - high
     - Such a lookup, and every later new header to that slice until the
       dispatch has seen the stop, is answered with retry. The top sends
       retried headers again in order, ahead of new ones. Every entry stays
       usable.
     - ``+test=limits`` (miss entries, free slots and victim entries used up
       in turn by new peers back to back, checking order and completeness),
       message model at the smallest table sizes (``make model``).
   * - Core reset leaks through the ports
     - The synchronized reset asserts, but ``hdr_in_ready`` and the AXI
       valids are flops and stay high until the next edge, so a header is
       accepted while the logic behind it is in reset. Outstanding AXI reads
       and an owed W beat survive at the other end.
     - high
     - Every handshake output is ANDed with its domain's synchronized reset.
       ``core_rst_n`` is the ARESETn of the unit's AXI interface, so the
       interconnect port that serves the unit is reset with it. The
       host-memory cache keeps its contents.
     - ``+test=resets`` (core reset alone in mid-traffic with reads and
       writes outstanding, register reset alone in mid-access, a transfer on
       each port in the first cycle after each reset ends).
   * - Slice port over its signal budget
     - Lookup 63, fill 134, eviction 159, miss request 44, response 107,
       control 20 and scan 18 make 545 signals, more than the spine between
       slices 1 and 2 can carry for two slices.
     - medium
     - Fills and evictions cross as two 64-bit beats, which costs nothing at
       one fill in 40 cycles. The port has 389 pins.
     - Pin count of the slice at its first floorplan, global-route overflow
       in the spine at the top's first placement.
   * - Gate-enable budget from the wrong clock point
     - ``gate_en`` ends at the root clock gates, which are clocked about
       100 ps ahead of the slice's registers at SS. Counted from the
       registers' mean arrival the port path is short of time and fails the
       check of register arrivals on port paths.
     - medium
     - The flow counts the budget from the root gate's clock pin. The
       sign-off takes no clock gate as a register clocked apart for pin
       timing (it refused the root gate under ``[[timing.offset]]``), and
       its check of register arrivals does not count the gate either, so
       the sign-off constraints count the 250 ps from the registers' mean
       arrival like every other port. That leaves the gate less setup time
       than the flow gave it. Flat timing checks the whole path from the
       top's flop.
     - Timing run of the slice in both modes, flat timing run.
   * - SRAMs use up the top's IR share
     - Five SRAMs at 4.0 mW draw about 1.04 W/mm2 over a slice. With VDD and
       VSS alternating on one 50 um grid each bump carries twice the current,
       and the top's drop is estimated at about 3.5% against its 1.8% share.
     - medium
     - Each rail has its own 50 um bump grid, the two offset by 25 um, and
       each bump feeds the M9 straps under its 16 um pad. The top's IR is
       estimated on the first floorplan.
     - IR estimate at the top's first placement (fed at the pads), ir
       check at both levels, the top's fed at the points where each pad's
       M8 straps cross the M9 straps of its rail. Run so on the routed top
       of the mended RTL (drt-8), the top's check reads VSS 2.58% and VDD
       1.95% at a victim register file, both over the 1.8% share; with the
       slice's drt-23 (VSS 0.54%, VDD 0.43%) the sums are 3.12% and 2.38%
       against 2.4%. The register files now get M5 to M7 straps of their
       own; the same check on drt-8 with only its grid rebuilt so reads
       1.47% and 1.03% with each slice at drt-23's 41.5 mW (sums with the
       slice of the present RTL, drt-26, 2.03% and 1.47%). The flow now
       builds and routes that grid: the sign-off of the routed top of the
       present RTL (drt-9) reads VSS 1.477% and VDD 1.027%, and with
       drt-26 the sums are 2.031% and 1.471% (make check-ir_drop, pass).
   * - Cell ceilings twice the estimates
     - The limits set 44,000 and 34,000 cells, so synthesis may reach 66,000
       and 51,000 before the size check fails.
     - not adopted
     - The counts are estimates, and synthesis settings alone move a count
       by about half, so the locked figure serves as a ceiling. The placed
       count is held to the plan by the sizing parameter, set at the first
       synthesis, and by the outline at 56%, fixed at RTL freeze.
     - Cell count per level at the first synthesis, utilization in the
       floorplan check.
   * - Tag write of a fill behind one empty slot
     - The fill writes the tag word at cycle 5. With one empty slot behind
       it, the lookup two slots behind sends its tag read in that same cycle
       and reads the old tags.
     - high
     - The dispatch leaves two empty slots after each fill or flush, and the
       tag write is at cycle 5, so the first lookup after them reads the new
       word.
     - Pipeline model (``make model``), ``+test=replay`` (headers of the
       filled set in every cycle around the fill), ``+test=flush`` (fills
       into a set while its resident peers stream through it).
   * - Write-combining buffer overflow on one SRAM
     - Hits to different lines that all map to one context SRAM read that
       SRAM in every cycle. No buffered write can drain, the buffer
       overflows and updates are lost.
     - high
     - Way w of set s lives in SRAM (w + r) mod 4, where r is the XOR of
       the set's four bit pairs, so lines of one way in sets a power of two
       apart spread over the four SRAMs. ``resp_hold`` withholds new headers
       early enough that the 12-entry buffer never overflows and no new hit
       is retried for room. Lines that still share one SRAM run at about one
       hit every two cycles.
     - ``+test=limits`` (hit streams on 32 lines in sets 4 and 8 apart at
       full rate, and on 32 lines that share one SRAM, checking every result
       and that nothing is retried), ``+test=cases`` (peers of slice 0
       sharing one context SRAM), the RTL assertion on retries for room.
   * - Fill with no legal victim
     - All four ways of the fill's set belong to entries that are still
       replaying, so any victim would evict a context whose waiting headers
       have not been answered.
     - high
     - The fill is refused without any change of state. The top keeps the
       context and sends the fill again later.
     - ``+test=limits`` (a chain of five peers of one set whose fifth fill
       must wait until replays free a way), ``+test=cases`` (five and more
       peers of one set), both Murphi models.
   * - Buffered context drains before use
     - A lookup decides to skip the SRAM read because its line is in the
       write-combining buffer, and the entry drains to the SRAM before the
       lookup takes it, so the lookup checks against an old context.
     - high
     - Results enter the buffer at cycle 8, and a lookup copies the matching
       entry at cycle 5, in the cycle in which it decides not to read.
     - Pipeline model (``make model``), ``+test=window`` (PSN 1000 and then
       1001 of one peer one to eight cycles apart, also with the first result
       held in the buffer by a read of another line of that SRAM).
   * - Retry of replayed headers
     - If a stopped slice also answers replayed headers with retry, a
       replayed header is sent again behind newer headers of its peer and
       breaks the peer's order, or its list never finishes and the slice
       hangs.
     - high
     - Replayed headers and fills are never answered with retry and pass
       while the slice is stopped.
     - ``+test=limits``, both Murphi models.
   * - Busy peer kept in replay
     - A peer that keeps sending parks each new header behind its own
       replaying list, so its entry requests replay again and again and the
       peer runs at half rate for as long as it sends.
     - medium
     - From an entry's second replay request the slice raises ``resp_hold``
       until the entry is freed.
     - ``+test=replay`` (a peer that sends in every cycle during its replay,
       whose entry must be freed within a bound).
   * - Hash bits that see every key bit
     - The plan took slice and set from ten hash bits that each depend on
       every key bit. In an upper-triangular matrix hash bit i sees only key
       bits i to 39, so at most bit 0 could, and with our row it sees 21 of
       the 40.
     - low
     - Slice and set use hash bits 0 to 9, the rows that see the most key
       bits. Together they depend on every key bit. The hash stays
       invertible, and every (slice, set) pair receives exactly 2^30 of the
       2^40 keys.
     - Reference model tests (``make model-test``), ``+test=cases``
       (results against the reference model's hash).
   * - AXI valids during reset
     - The AXI valids and readies are ANDed with the synchronized core
       reset, so they fall two to three core cycles after ``core_rst_n``,
       which is also ARESETn, falls at the port. The AXI protocol asks a
       master to hold its valids low while ARESETn is low.
     - low
     - ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are their
       registers ANDed with ``core_rst_n`` at the port, so they fall in the
       cycle in which ``core_rst_n`` is low at the port, as the protocol
       asks. The path from the pin to these outputs is a false path in the
       constraints, with its reason: the interconnect is reset by the same
       pin, so no clocked receiver samples the fall, and at the release the
       registers are still held clear by the synchronized reset.
     - ``+test=resets`` checks every handshake output from the third core
       edge of each core reset, and that nothing from before the reset is
       accepted after it. The fall in the first cycle rests on the AND at
       the port, which no test checks on its own.
   * - Park queue overflow in the merge
     - A resend goes to one slice beside a new header to another only while
       the merge's park queue is empty, but both parks come back about nine
       cycles later. Replaying one peer's list while eight of a second
       peer's headers wait and are then resent beside a third peer's new
       headers overflowed the eight-entry queue, which would lose a park and
       leave its header unanswered.
     - high
     - The queue holds 16 entries, enough for the pairs sent before the
       first park returns. An assertion in the queue stops any simulation
       that would overflow it.
     - ``+test=replay`` (late parks with 6 to 10 waiting headers on every
       slice, which fails on the eight-entry queue).

   * - Row ends beside the SRAMs far from a strap
     - The rows stop one halo short of each SRAM, so their M1 and M2 rails
       reach only the M5 straps beside the SRAM. Where a strap pair fell over
       the halo, the last 4.6 um of rail fed an 8x clock buffer from one side,
       and the slice's static drop reached 0.80% against its 0.6% share.
     - medium
     - The SRAMs with logic on both sides are placed so that each row end
       beside them lies about 1.2 um from a strap pair (specification,
       Floorplan, Slice).
     - The slice's IR check in the sign-off run (0.539% on the third routed
       slice).
   * - Outline sized before the tree and the repairs
     - The core was sized from the synthesized netlist at 56%, and the clock
       tree, hold buffers and repair then took the routed slice to 57.2%.
     - low
     - The floorplan counts the standard cells 5% larger when it sizes the
       core (specification, Sizes).
     - The project's floorplan check on the routed slice (56.07% on the
       third routed slice).

Closure plan
------------

The plan for closing both levels after the first full pass was reviewed in
the same way. Its findings follow, each with the run or check that must
show the fault gone.

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Power ratios share one denominator
     - Both ratios divide by full-load power. On the routed netlists (top
       drt-5, slices drt-12) quarter load was 22.91 of 49.63 mW (46.17%).
       Moving a register from a broad clock window to its own stage's gate
       saves about twice as much at full load as at quarter load, so the
       quarter ratio barely moves, and a saving of more than 9.4 mW at full
       load alone would push idle over its 15%. Quarter load reaches 40%
       only when its saving, less 0.4 times the full-load saving, reaches
       3.06 mW.
     - high
     - Power that runs at every load (the top's tree and its ungated flops,
       the slices' root-clock flops) is cut first, then enables that open
       for more than their flops need. Each change is estimated on the
       placed netlists before it is routed.
     - ``make check-power_ratios`` on the final routed netlists; the
       estimates on placed netlists in the record of power by unit.
   * - Detailed route longer than a working session
     - drt-5's single detailed-route pass of the top took 2 h 11 min on 12
       threads and 29.3 GB, and the router's first three iterations each
       reroute the whole design. With the ECO that follows, the route
       cannot end inside one working session, and an interrupted run
       leaves no database.
     - high
     - The top's route runs alone on the machine at a pinned thread count,
       its first pass is timed on the new floorplan, and the route is split
       into stages that each save a database when it still cannot end in
       one session.
     - The run table's time and memory for each route stage of the top.
   * - Merge away from the centre line
     - ``result_merge`` takes all four slices' responses. Each micron that
       it moves off the line between slices 1 and 2 costs the outer slices'
       response paths about 0.8 ps. These paths failed at -75.3 ps
       (place-29) and -110.6 ps (cts-6) with the merge east of the middle.
     - high
     - The floorplan script places the merge on the centre line with the
       hash, ingress and dispatch, by a region of its own.
     - The top's placement record (response paths of slices 0 and 3).
   * - Spine too low for the wires across it
     - The spine's 45 um were derived from an estimate of 1,500 usable
       horizontal tracks. The routed top carried about 1,950 nets across
       the cut between slices 1 and 2 (759 on M2, 725 on M4, 466 on M6),
       and one detailed-route pass left 75,546 violations.
     - high
     - The spine height is derived again from the global route of a spread
       placement at all three slice gaps, with at least 15% of the usable
       horizontal tracks left free (specification, Floorplan, Top).
     - The crossings per cut and layer from the top's global route.
   * - Unit twice its required size
     - The unit synthesizes to 194,921 cells (4 x 37,025 + 46,821) against
       about 105,000 in the requirements, and the top to 2.75 times its
       estimate of 17,000.
     - medium
     - The specification gives cells, flops and area by unit from the
       synthesized netlists with the reason for each large item, in place of
       the plan's estimates, and logic that serves no function is removed.
     - The size table's generator on the synthesized netlists of both
       levels.

Top floorplan
-------------

The new floorplan section of the top (spine height from measured demand,
register files, grid and placement) was reviewed in the same way, by a
reviewer who read only the requirements and that section, before the
floorplan was taken into the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 32 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Free tracks counted on the sum of the layers
     - At 58 um of rows (60.1 um of tracks) the centre cut's M6 carried 622
       of 721 usable tracks (86%) and M2 857 of 1,010 (85%), although the
       sum was at 84%. Sized per layer, M6 needs 622 / (0.85 x 12.0) =
       61.0 um of tracks, 58.9 um of rows.
     - low
     - The 15% margin holds for each layer, and the spine is 59 um
       (specification, Floorplan, Top).
     - The global route of place-40: 72%, 73% and 70% of M2, M4 and M6 at
       the centre cut, no overflow.
   * - Cut table mixed two heights
     - The row for the cut between slices 0 and 1 used 60.1 um of tracks
       while the others used place-38's 57.1 um, so its use read 33% for
       35%.
     - low
     - The table is now taken whole from one run (place-40).
     - place-40's cut counts.
   * - Old estimate compared with the wrong demand
     - With the old 33.3 usable tracks a micron and 15% free, the 2,502
       crossings that set the height need 88.3 um of rows, not the 69 um
       quoted for drt-5's 1,950 nets, and a global route counts a net that
       changes layer at the cut twice.
     - low
     - The comparison was taken out of the section, which now gives each
       count with its run.
     - None needed.
   * - Spine height not on the row grid
     - 58 um is 214.8 rows of 0.27 um, while the section holds every region
       edge on the row grid.
     - low
     - The section gives the spine as 219 rows (59.13 um).
     - The floorplan report of place-40 (spine top at 60.21 um).
