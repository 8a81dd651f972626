Rosarno-SEQ specification
=========================

Rosarno-SEQ is the receive sequence-context cache of our HPC network adapter.
Every header from the parser carries a 40-bit source key (peer and job) and a
24-bit packet sequence number (PSN). The unit hashes the key, sends the header
to one of four slices, and the slice checks the PSN against the peer's cached
context. It answers in order, in window, duplicate or out of window, together
with the updated window. A header whose context is not cached waits in the
early-header buffer while the context is fetched from the host-memory cache
over AXI, and it is replayed once the context arrives. The adapter carries two
of these units, one per port.

The unit accepts one header per cycle while contexts hit, and a hit leaves
10 cycles after it was accepted, against the specification's limit of 12.
Everything seen at the ports and registers is in *Rosarno-SEQ interface*. The
slice port, the lookup pipeline and the ordering rules are in *Rosarno-SEQ
microarchitecture*.

Levels and names
----------------

There are two hardened levels. ``rseq_slice`` is placed four times, as
``u_slice0`` to ``u_slice3`` from west to east, and ``rseq_top`` holds the four
slices and the spine logic. Each level has its own sign-off configuration
(``signoff/rseq_slice.toml``, ``signoff/rseq_top.toml``) that includes the
locked limits of the same name.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Names
   * - Clocks
     - ``core_clk`` (909 ps), ``reg_clk`` (10 ns, asynchronous to the core)
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``, both active low
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns, ``scan_en`` = 1 and
       ``test_mode`` = 1
   * - Top ports
     - ``hdr_in_*``, ``res_out_*``, ``axi_*``, ``csr_*``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
   * - Slice ports
     - ``lookup_*``, ``fill_*``, ``slot_*``, ``replay_*``, ``miss_*``,
       ``resp_*``, ``gate_en``, ``scan_*``, ``test_mode``, ``core_clk``,
       ``core_rst_n``

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Job
   * - top
     - ``header_ingress``
     - Input register, hash and slice select
   * - top
     - ``slice_dispatch``
     - Retry queue and request credits per slice, replays ahead of new
       headers, the registers at each slice port, the gate enables
   * - top
     - ``result_merge``
     - One response per lookup in lookup order per slice, results to
       ``res_out``, parks to the early-header buffer. The in-flight table
       keeps each header's 64-bit handle here, so the handle never crosses
       the slice port.
   * - top
     - ``early_header_buffer``
     - 256 parked headers and their link table, free slots granted to the
       slices ahead of need, replay of a list on request
   * - top
     - ``context_fetch``
     - Fetch queue, victim-buffer match, AXI read channels, fills to the
       slice by miss entry
   * - top
     - ``victim_buffer``
     - 32 evicted contexts with their keys, AXI write channels. An entry is
       freed at its B response, and a fetch of a key still held here waits
       for it.
   * - top
     - ``csr_bridge``, ``csr_regs``
     - Request/acknowledge handshake from ``reg_clk`` into the core domain,
       base address, control, flush, status and counters
   * - slice
     - ``tag_lookup``
     - Tag SRAM (four 32-bit way tags a set) and the 4-way compare
   * - slice
     - ``miss_status``
     - 40 miss entries, each with set, tag, way, state and the head and tail
       of its waiting headers. Every lookup is matched against all entries.
   * - slice
     - ``context_store``
     - Four context SRAMs, the write-combining buffer and the replacement
       state (in flops)
   * - slice
     - ``window_update``
     - Newest-of-three select, 24-bit window check and new context

The hash is a 40 x 40 upper-triangular Toeplitz matrix over GF(2) with a unit
diagonal. It is invertible, so the top recovers the key from slice, set and tag
for the fetch and write-back address. Hash bit i only sees key bits i to 39, so
no single bit can depend on every key bit. Slice and set therefore take hash
bits 0 to 9, which see the most key bits and together depend on all 40 of
them.

Pipeline
--------

A hit takes cycles 0 to 10, from the ``hdr_in`` register to the ``res_out``
register. Cycles 0 to 2 and 9 to 10 are in the top and cycles 3 to 8 in the
slice. The cycle table is in *Rosarno-SEQ microarchitecture*, Lookup pipeline.
The merge and replay paths at the spine are single stages and stay so, which
keeps two cycles of margin to the limit.

The one tight loop is at cycle 7. A header one cycle behind another of the
same peer must see its update, so the check takes the newest of the results
that are one, two and three cycles ahead, else the write-combining buffer's
copy, else the SRAM data, and checks the PSN against it in the same cycle. The
select is decoded at cycle 6 from set and way and registered, which leaves one
128-bit select, the 24-bit compare and the bitmap update inside the loop.
Beside it, every lookup is matched against all 40 miss entries at cycle 4.

A hit costs at most three SRAM accesses: the tag read, the context read and
the context write. The context read is skipped when a newer copy is in flight
or in the write-combining buffer, and the write is saved when a later result
for the same line replaces its buffer entry. Replacement state lives in flops,
so a hit never writes the tag SRAM, and a hit touches none of the top's SRAMs.

Memories
--------

Every SRAM sits behind a wrapper in ``rtl/common``. The kit ships no usable
model for the register files, so we keep our own with the LEF's ports in
``tb/macros``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 10 22

   * - Memory
     - Macro
     - Wrapper
     - Count
     - Organization
   * - Tag array
     - ``fakeram_256x128``
     - ``sram_256x128``
     - 1 per slice
     - 256 sets of four 32-bit way tags (30-bit tag, valid, spare)
   * - Context array
     - ``fakeram_256x128``
     - ``sram_256x128``
     - 4 per slice
     - Way w of set s in SRAM (w + r) mod 4 at address s, r = s[1:0] ^
       s[3:2] ^ s[5:4] ^ s[7:6]
   * - Early-header buffer
     - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - 4
     - 256 headers of 128 bits
   * - Link table
     - ``fakeregfile_64x64``
     - ``regfile_64x64``
     - 1
     - The next slot of every slot
   * - Victim buffer
     - ``fakeregfile_32x46``
     - ``regfile_32x46``
     - 4
     - 32 entries of 184 bits, holding a context and its 40-bit key

That makes 4 x 5 + 9 = 29 SRAMs. The Liberty views of all four macros are
typical only (0.7 V, 25 C), with 218 ps from clock to output and 50 ps of setup
and hold. They are timed with a 10% derate, so the read path counts 240 ps.
Every timing and power figure that rests on these views is an estimate.

Sizes
-----

The number of miss entries per slice is the sizing parameter, planned at 32
and allowed between 24 and 48. It is set at 40 because full load needs it
(see the microarchitecture page, section Miss entries), and ``axi_arid``
carries the entry in six bits.

The measured cell counts below replace the plan's estimates of 22,000 cells a
slice and 17,000 for the top's own logic. The netlist that is placed is
synthesized flat, and in it only the registers and macros keep their unit in
their names. So we count the units on a second synthesis of the same RTL that
keeps every module (``flow/common/unit_netlist.tcl``, run by ``make size-table``), and
``scripts/unit_size.py`` adds up each unit's cells by instance path, with the
standard-cell areas of the SS Liberty views. SRAMs and slices are counted
apart, as macros. The script stops on a cell whose unit or area it cannot
tell, and on a total that differs from the synthesis report. The tables are
of the RTL of commit 57ccdb0, counted at synthesis, before scan, the clock
tree and repair add their cells. The cell figures in the notes under them
are of commit 021feaa, except where a note says otherwise.

================  =======  =======  ============  ============
Level             Plan     Flat     Modules kept  Flops (flat)
================  =======  =======  ============  ============
``rseq_slice``    22,000   40,904   41,181        7,401
``rseq_top``      17,000   49,183   54,099        10,836
Unit              105,000  212,799  218,823       40,440
================  =======  =======  ============  ============

The flat netlist is the one that is placed, and the unit's total counts each
slice four times. A slice is 1.9 times its plan and the top 2.9 times, and
the in-flight table alone is 39% of the top. The synthesis that keeps the
modules maps 277 more cells in the slice and 4,916 more in the top. The flat
top has 6 fewer flops, because it drops two address bits of the register
bridge that nothing reads and merges the victim buffer's four reservation
flags with the dispatch's copy of them. The flat slice has one flop fewer,
which we have not traced.

Slice
~~~~~

================  ======  =====  ==========  ======
Unit               Cells  Flops  Area (um2)  Macros
================  ======  =====  ==========  ======
``u_contexts``    17,547  2,489     2,243.1       4
``u_misses``      13,942  3,252     2,102.8
``u_window``       5,647    385       642.2
``u_tags``         1,003    137       128.7       1
``u_slots``          250     74        38.9
``u_root_gate``        1      0         0.3
cells of no unit   2,791  1,065       432.7
Total             41,181  7,402     5,588.7       5
================  ======  =====  ==========  ======

The large items are these:

* ``u_misses`` holds 40 miss entries of 71 bits in flops (set, tag, way,
  head, tail, the tail at the last replay request, state and flags). Every
  lookup compares its 38-bit set and tag with all 40 entries at cycle 4, and
  the entries' tags, sets, heads and tails are read through 40-way AND-OR
  selects.
* ``u_contexts`` is two parts. The write-combining buffer (``u_buffer``)
  holds 12 entries of a 128-bit context with its set, way and SRAM (1,717
  flops; at 021feaa it had 8 entries, 1,145 flops and 7,150 cells), and its contexts leave through five 128-bit selects, one
  copy to the window check and one drain for each context SRAM. The rest
  (6,396 cells) is mostly the pseudo-LRU state, 256 sets of 3 bits in flops
  with its write decode and 256-way read, and the 128-bit select of the
  stored context at cycle 6. In the flat netlist the pseudo-LRU state and
  its logic alone take 5,198 cells.
* ``u_window`` has two window checks of about 1,800 cells each, one on the
  result that the operation one ahead has just produced and one on the
  registered copy, so that the loop at cycle 7 ends in a single select. It
  also holds three 128-bit context registers (stage 8, stage 9 and the
  selected copy).
* The cells of no unit are the slice's own pipeline in ``rseq_slice``. Its
  1,063 flops are the port registers (92 lookup bits and the 64-bit fill
  beat), the lookup fields of cycles 4 to 8, the 128-bit fill buffer with its
  128-bit copy at cycle 4, the 64-bit high half of an eviction and the
  response registers.
* ``u_tags`` registers the 128-bit tag word and compares the four 30-bit
  tags.

Top
~~~

========================  ======  ======  ==========  ======
Unit                       Cells   Flops  Area (um2)  Macros
========================  ======  ======  ==========  ======
``u_inflight``            20,927   3,349     2,701.7
``u_fetch``                8,203   1,745     1,122.6
``u_merge``                7,946   1,826     1,090.8
``u_dispatch``             5,953   1,246       793.8
``u_early_headers``        4,992   1,064       640.1       5
``u_victims``              3,485   1,026       580.0       4
``u_csr_regs``             1,819     353       246.3
``u_ingress``                493     135        81.9
``u_csr_bridge``             226      88        34.6
``u_core_reset``               7       2         1.0
``u_reg_reset``                7       2         1.0
``u_top_gate``                 1       0         0.3
``u_slice0 to u_slice3``       0       0         0.0       4
cells of no unit              40       6         4.5
Total                     54,099  10,842     7,298.5      13
========================  ======  ======  ==========  ======

The large items are these:

* ``u_inflight`` holds 24 entries of a 64-bit handle, a 64-bit body and an
  8-bit slot (3,264 flops). Each body is written from four ports (the new
  header and three result lanes) and each handle from two, which takes about
  8,900 cells of select logic. The reads over all 24 entries take about
  8,600 more: the 128-bit result read, the 128-bit park read, the 64-bit
  resend read and the slot read. The park read is kept apart from the result
  read for timing.
* ``u_merge`` registers the four slices' responses (153 bits each, with a
  one-hot copy of the lookup id) and their miss and replay requests. It also
  holds the park queue (16 entries of 22 bits, 1,524 cells), the result-order
  queue (32 ids, 1,199 cells), the result register with a second register
  behind it (258 flops) and the selects that bring result bodies into the
  lanes.
* ``u_fetch`` holds the four slices' miss queues (16 entries of 44 bits, 704
  flops), the R beat register and four 128-bit fill entries (640 flops), the
  128-bit fill select and a 64-bit low-beat select for each slice (about
  1,550 cells), the inverse hash and the address adder.
* ``u_dispatch`` holds the registers beside each slice port (166 bits a
  slice), the retry and wait lists linked through the 24 in-flight ids, the
  fill and flush sequences and the high beat of a fill.
* ``u_early_headers`` stages each park twice on its way to the banks (256
  flops), keeps 256 free-slot flags with a search for the lowest one (568
  cells) and queues up to four replay requests a slice. The headers
  themselves sit in the five register files.
* ``u_victims`` keeps a 16-bit key of each of its 32 entries in flops (512)
  and compares all of them with every fetch (about 730 cells). It also holds
  the 128-bit W data, the AW address, a copy of the base with the address
  adder, and the inverse hash.
* ``u_csr_regs`` is mostly its seven 32-bit event counters and their
  incrementers.

The macro areas come from the kit's LEF files.

========================  ============  ==========  ===========  =================
Macro                     Size (um)     Area (um2)  Count        Total (um2)
========================  ============  ==========  ===========  =================
``fakeram_256x128``       16.72 x 84.0  1,404.5     5 per slice  7,022.4 per slice
``fakeregfile_128x64``    8.36 x 33.6   280.9       4            1,123.6
``fakeregfile_64x64``     8.36 x 28.0   234.1       1            234.1
``fakeregfile_32x46``     6.08 x 16.8   102.1       4            408.6
========================  ============  ==========  ===========  =================

Utilization is the area of the standard cells with their taps, plus the
macros, over the core area. For a slice we estimate 3,700 um2 of cells (about
0.17 um2 a cell at 22,000 cells). At 56% the core then needs

   (3,700 + 7,022) / 0.56 = 19,150 um2.

With the outline twice as wide as tall, the height is the square root of
19,150 / 2, or 97.8 um. We round it to 98.0 um (363 rows of 0.27 um), and the
width becomes 19,150 / 98.0 = 195.4, rounded to 196 um. The SRAMs stand
upright and take 84 um of the 98, which leaves a 14 um strip along the south
edge for the port registers. The outline is fixed again from the measured
cell area at RTL freeze, by the same arithmetic, and never grows after that.

The flow sizes the core from the synthesized netlist, before the clock tree,
hold buffers and repair have added their cells. Those took the first routed
slice's standard cells 5% past the floorplan's estimate and its utilization
from 56.0% to 57.2%, so the floorplan now counts the standard cells 5% larger
when it sizes the core. The routed slice's figure is the one held to 56%.

Floorplan
---------

Slice
~~~~~

Every slice port is on the south edge, which faces the spine. The five SRAMs
stand upright along the north edge with their pin edges facing three logic
columns. The kit places the pins on the west edge, so an SRAM that faces east
is mirrored (MY).

===================  ==============  ===================================
Slice, west to east  x (um)          Faces or holds
===================  ==============  ===================================
Context SRAM 0 (MY)  0 to 16.7       West column
West column          16.7 to 46.7    Data paths of context SRAMs 0 and 1
Context SRAM 1       46.7 to 63.4    West column
Tag SRAM (MY)        63.4 to 80.2    Middle column
Middle column        80.2 to 132.6   Lookup, miss entries, window check
Context SRAM 2 (MY)  132.6 to 149.3  East column
East column          149.3 to 179.3  Data paths of context SRAMs 2 and 3
Context SRAM 3       179.3 to 196.0  East column
===================  ==============  ===================================

The outer SRAMs are flush with the core edge, and context SRAM 1 and the tag
SRAM stand back to back, where neither has pins. The port registers fill the
south strip. The clock pin and ``gate_en`` sit together at the middle of the
south edge, with the root clock gates right behind them.

The standard-cell rows stop one halo short of each SRAM, so their M1 and M2
rails reach only the M5 straps that lie beside the SRAM, not those over its
halo. The three SRAMs with logic on both sides are therefore moved, by at
most half the 5.4 um strap pitch, to where the spare width between the strap
pairs on either side is shared equally, about 1.2 um from each row end to
its strap pair. Below the tag SRAM's south-west corner, where the clock
trunks, the tag array's pins and the traffic under the tag SRAM meet, the
upper part of the south strip (8 um wide) gets a placement blockage, which
the placers keep free of cells, and the clock nets keep the default routing
rule.

The port has 182 inputs and 205 outputs besides ``core_clk`` and
``core_rst_n``, 389 pins in all. They leave the south edge on M3 and M5, where
196 um of edge offers more than 4,000 tracks on each layer.

Top
~~~

The four slices sit in a row above the spine, 8 um apart, so the row takes
4 x 217.19 + 3 x 8 = 892.8 um of the die's 898.56 um. The spine's rows end
59.13 um above the core's south edge (219 rows of 0.27 um), a 2 um halo
separates them from the slices, and the die is 898.56 x 173.34 um. The height
follows from the wires that cross the spine, as derived below, and not from
its cells, which fill about a fifth of its rows.

===========================  ====================================================
Top edge                     Pins
===========================  ====================================================
South, middle                ``hdr_in_*``, ``res_out_*``, ``core_clk``, ``core_rst_n``
North, over slices 1 and 2   ``axi_*``
East                         ``csr_*``, ``reg_clk``, ``reg_rst_n``
West                         ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
===========================  ====================================================

The early-header buffer's register files are 33.6 um tall and block M1 to
M4. They stand flush with the south edge just east of slice 0's port, and
the rows above them are removed, so the band between their tops and the
slices carries only wires. The two banks' halves that take the same write
data face each other across a 10 um channel, which holds the write fanout and
the read mux, so only one copy of each bus leaves a pair. The link table
faces east toward the replay logic that follows its read data.

The victim buffer's four register files are 16.8 um tall. They lie on the
south edge 190 um east of the middle, under the AXI crossing, one at a time
and 10.8 um apart (one M7 strap pitch). Each file then has open rows on both
sides and straps of its own. In back-to-back pairs, as before, two files
shared the straps of one pitch, and the first routed top had its worst
static drop there (2.38% on VDD at ``u_victims.g_high[0]``).

Spine height
^^^^^^^^^^^^

The spine must carry every wire that runs along it. We count, in a global
route of a spread placement, the nets whose route crosses a vertical cut
through the spine at each gap between slices, by layer. A layer's usable
tracks at a cut are its tracks between the core's south edge and the slices,
less those that a supply rail or strap holds there, times the share that the
global router keeps (75% of M2, all of M4 and 90% of M6). At a slice gap that
gives 16.8 tracks per um on M2, 20.8 on M4 and 12.0 on M6. Each layer must
keep 15% of its usable tracks free.

The demand was measured on a placement that held the centre units (ingress,
dispatch, merge and in-flight table) by region on the cut between slices 1
and 2, so that both halves of the spine meet there (place-38, 57.1 um of
tracks). Its cut between slices 1 and 2 carried 857 nets on M2, 1,023 on M4
and 622 on M6. With 15% free, M6 needs 622 / (0.85 x 12.0) = 61.0 um of
tracks, M2 857 / (0.85 x 16.8) = 60.0 um and M4 1,023 / (0.85 x 20.8) =
57.9 um. The halo adds its 2 um of tracks, so the rows need 59 um, and the
floorplan rounds them to 219 rows. The first routed top's 45 um of rows had
been sized for about 1,500 usable tracks, on the assumption that the cells
take most of M2. Counted as above, 45 um give about 2,340, and that top
carried about 1,950 nets across the same cut (83%).

The placement that the flow makes on this floorplan (place-40, timing-driven,
without regions) gives, in its global route of five rounds with no overflow:

=====================  =====  =====  =====  ==============  ============
Cut                    M2     M4     M6     Usable tracks   Most used
=====================  =====  =====  =====  ==============  ============
Slices 0 and 1         294    147    215    3,191           29% (M6)
Slices 1 and 2         740    925    512    3,027           73% (M4)
Slices 2 and 3         247    241    96     2,407           33% (M2)
Early-header banks     188    171    34     1,838           35% (M2)
=====================  =====  =====  =====  ==============  ============

Placement
^^^^^^^^^

Placement is timing-driven and the placer chooses where the spine's units
stand. A placement by data flow was built and measured first: the floorplan
step gives every spine cell to a unit (each slice's port registers and the
staging that serves that slice alone under its pins, then the early-header
buffer, the centre units on the centre line over the header and result
pins, the fetch, the victim buffer and the register block), and each unit a
region on the site and row grid, held through global placement. The placer
gives each buffer of a timing-driven run to every region at once, and with
regions that run stopped in the scan enable's rebuffering, so the regions
hold only through a placement that is not timing-driven and go before the
resizer. On this floorplan that left -219.5 ps after placement's setup
repair (place-39), against -1.9 ps for the timing-driven placement
(place-40), so the regions are off (``SPINE_REGIONS``).

Grid in the spine
^^^^^^^^^^^^^^^^^

The spine's grid has M1 and M2 rails, M5 straps every 1.35 um, M6 straps
every 5.4 um and M7 straps every 10.8 um, with M8 and M9 over the whole die.
The M5 straps are four times as dense as in the slice. Read by layer on
place-38, the densest cells of the centre lost 1.9 mV of their 4.8 mV
between the M5 straps and the M2 rails, and the victim register files lost
1.0 mV between M6 and M5.

Signal layers are M1 to M6 in a slice and M1 to M7 at the top. The AXI nets
cross the slice row on M7 between the slices' M7 straps, so the slice abstract
blocks M7 only where its straps are.

Clocks and constraints
----------------------

=============  ================  =========  ====================================
Clock          Period            Mode       Reaches
=============  ================  =========  ====================================
``core_clk``   909 ps (1.1 GHz)  ``func``   All but the register side of the bridge
``reg_clk``    10 ns             ``func``   The register side of ``csr_bridge``
Both           10 ns             ``shift``  Every scan flop
=============  ================  =========  ====================================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with extracted parasitics. Uncertainty is 30 ps for setup and 8 ps for hold.
Cells and nets carry 5% derates early and late, and the SRAMs 10%. Every top
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

=====================  ================  ===========================  ==============
Ports                  Input delay       Output delay                 Clock
=====================  ================  ===========================  ==============
``hdr_in_*``           340 ps            340 ps (``hdr_in_ready``)    ``core_clk``
``res_out_*``          360 ps (ready)    360 ps                       ``core_clk``
``axi_*``              480 ps            500 ps                       ``core_clk``
``csr_*``              4 ns              4 ns                         ``reg_clk``
Slice ports            450 ps            450 ps                       ``core_clk``
Slice ``gate_en``      250 ps                                         ``core_clk``
=====================  ================  ===========================  ==============

Every slice port is registered on both sides, so each side of a crossing owns
part of one cycle. The slice takes 909 - 30 - 450 = 429 ps at most inside, and
the top has 450 ps for its flop and the wire to the slice pin.

``gate_en`` is the exception. It goes straight to the root clock gates, whose
clock arrives ahead of the slice's registers (339 ps ahead of their mean at SS
in the slice's first layout sign-off). The flow counts the 250 ps budget from
the root gate's clock pin. The sign-off takes no clock gate as a register
clocked apart for pin timing, so the sign-off constraints of both modes count
the 250 ps from the registers' mean arrival, like every other port. Both edges
then come later than in the flow, which leaves the root gate less setup time.
The top launches ``gate_en`` from two flops within 30 um of the slice's clock
pin through one OR gate, and flat timing checks the whole path.

The only clock-domain crossings are in ``csr_bridge`` and the reset
synchronizers. The bridge passes a four-phase handshake through two-flop
synchronizers while its data are held stable. Each crossing is bounded by a
``set_max_delay`` of one core period (909 ps) with ``-ignore_clock_latency``,
and its hold check is removed with ``set_false_path -hold``.

Resets
~~~~~~

Both resets may be asserted at any time and pass a two-flop synchronizer in
their own domain. Every other flop is reset synchronously, because no ASAP7
scan flop has an asynchronous reset. The register bridge's acknowledge level
and the register read data are left out of the core reset. The acknowledge
falls only when the synchronized request falls, and the read data change
only with an access, so an access that the core performed just before a core
reset is acknowledged once, with its own data. Every clock-gate enable is ORed with its
domain's synchronized reset or with a flop that the reset sets, and
``gate_en`` is high during reset, so every flop sees clock edges while the
reset lasts. Gates that stand high in the tree take the reset one cycle
late from a flop (the slice's miss-table, pick and response-field gates), and
the top's root gate takes it through ``spine_busy``, which the reset sets;
those gates are open from a reset's second cycle. A reset must last at
least 16 cycles of its clock. Each handshake output is ANDed with its domain's synchronized
reset, so it falls in the first cycle of reset. What a reset of one domain
alone does at the ports is given in *Rosarno-SEQ interface*, Clocks and
resets.

Clock tree
----------

``core_clk`` enters at the middle of the south edge and runs along the spine
to each slice's clock pin and to the top's root gate. That gate stops the
spine's units (everything but the ingress, the in-flight table, the register
bridge's core side and the reset synchronizers) while the unit is idle. It
opens in the cycle after a header is taken and for a register access, and
its enable comes from flops alone. It stays open while anything is in flight, a
result waits, a write-back is outstanding, a slice gate is open, or a flush
or the tag clear runs, and closes 16 cycles after the last of these. Below
it, every register of four flops or more with an enable has its own gate.
In layout the root gate is copied once for each 40 um of the spine's width,
each copy on the same enable and serving the flops and gates of its stretch,
so that each copy stands about as deep in the tree as the flops that form
its enable (the tree step of the top's flow).

Inside a slice the root clock gates sit right behind the clock pin. Their
enable is ``gate_en``, ORed with the slice's own busy flop and with reset, so
an idle slice stops its whole tree. Below them every pipeline stage and
buffer has its own gate, the 768 pseudo-LRU bits open only for a touch or
the tag clear, and the miss table's entries only in a cycle with an
operation at cycle 5, a miss or replay issue, or reset.

The SRAM clock pins are clocked about 50 ps ahead of the flops that drive
them. This meets the SRAMs' 50 ps hold without delay cells and gives the same
50 ps to the read paths, which start at the SRAM's clock. The top's tree is
balanced to the insertion delay that each slice's timing view gives, so top
and slice registers at a port see the edge together. ``reg_clk`` enters at the
east edge and feeds only the register side of the bridge.

Power and IR
------------

=====================================================  ========================
Target                                                 Limit
=====================================================  ========================
Standard-cell power, idle (clock running, no traffic)  at most 15% of full load
Standard-cell power, one header per four cycles        at most 40% of full load
Flops behind clock gates                               at least 90%
SRAM accesses per hit header, on average               at most 3
Static IR drop per rail at 1.25 x full-load power      at most 3%
SLVT cells at each level                               at most 28%
=====================================================  ========================

Full load is one header per cycle with 10% misses, so fills and write-backs
run too. Idle is measured with the clock running after all traffic has
drained, and partial load at one header per four cycles with the same mix. All
ratios are taken on the final routed netlist.

The static drop scales with current, so 3% at 1.25 times full load is 2.4% at
full load. The ir check runs at the workload's full-load power, and the drops
of the two levels add, so we split the 2.4% as 1.8% at the top and 0.6% in a
slice.

For IR, each ``fakeram_256x128`` counts at 4.0 mW and each register file at
1.5 mW. A slice then draws 5 x 4.0 = 20 mW in SRAMs over 196 x 98 um
(0.0192 mm2), about 1.04 W/mm2 before any standard cell. The top's nine
register files add 13.5 mW, so the unit's SRAMs draw 93.5 mW. At that density
we estimate the top's IR on the first floorplan, before the outline is frozen.

The supply enters through VDD and VSS bumps on a 50 um pitch. Each rail has
its own 50 um grid, and the VSS grid is offset from the VDD grid by 25 um in x
and y. A slice lies under about eight bumps of each rail. A bump is a 16 um
pad, and the top's IR run feeds each rail where its M9 straps pass under its
pads. If VDD and VSS alternated on a single 50 um grid, each bump would carry
twice the current and the drop would double. Fed so, the spine's grid alone
does not keep the top's 1.8% share: the routed top of drt-8 reads VSS 2.58%
and VDD 1.95%, worst at a victim register file, whose current crosses M6 to
the spine's M7 straps and then runs on M8 and M9 to the pads. The register
files therefore get M5, M6 and M7 straps of their own up to M8. The
routed top of the present RTL with that grid (drt-9) reads VSS 1.477% and
VDD 1.027%, and with the drop of the slice (drt-26: VSS 0.554%, VDD
0.444%) the sums are 2.031% and 1.471% against 2.4%.

The grid in a slice has M1 and M2 rails, M5 and M6 straps, and M7 straps that
are the slice's supply pins. The slice's own IR run is fed where the top's M8
straps will cross those pins, so that the two levels' figures add up. The top
has the same grid in the spine, with M8 and M9 over the whole die.

Test
----

Every flop is a scan flop. The kit's ``SDFH`` has only an inverting ``QN``
output, so data invert at each flop of a chain, and the shift simulation
expects the parity of each chain's length.

==============  ==========================================  ============
Level           Chains                                      Clock
==============  ==========================================  ============
``rseq_slice``  8                                           ``core_clk``
``rseq_top``    8, each through the same chain of slices    ``core_clk``
                0 to 3 in turn and then the top's flops
``rseq_top``    1 (chain 8)                                 ``reg_clk``
==============  ==========================================  ============

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. Every clock
gate takes ``test_mode`` on its test enable, and in test mode the resets come
from the port. No chain ends on the first stage of a synchronizer. Where a
chain leaves a slice, it passes a lockup latch (``DLLx1``) that is open while
``core_clk`` is low, because the next slice or the top's flops sit on
another branch of the clock tree. The latch holds the bit for half a cycle
and so covers the skew between the branches. Each latch is clocked from the clock
pin of the slice at whose scan pin it stands, where it sees that slice's
own latency. The scan
ports stand in the RTL with their outputs tied low and are listed as inserted
in the sign-off configuration.

Verification
------------

The specification and a Python reference model come before the RTL. Two
Murphi models (one of the messages between slice, early-header buffer, fetch,
victim buffer and memory, and one of the slice pipeline cycle by cycle) are
checked before the miss, replay and victim RTL is written. The top-level
testbench is written from the specification by someone other than the RTL's
author and checks every result against its own model of the sequence check.
Its workload run measures the all-hit throughput and gives the activity for
power.

``signoff`` checks the testbench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing, layout, power, IR, DRC and LVS. Our own scripts
cover the scan shift through every chain, a four-state reset simulation, flat
timing across the levels, the power ratios, the share of gated flops, the
SRAM accesses per hit, the SLVT share, the floorplan rules and the IR estimate
at the first floorplan. The runs, the coverage of each review finding and the
checks are listed in *Rosarno-SEQ verification*.
