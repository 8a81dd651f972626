Rosarno-SEQ integration notes
=============================

Rosarno-SEQ is delivered as one hard macro, ``rseq_top``, that contains its
four slices. The adapter places two of them, one for each network port. The
two instances share nothing but the supply. Each has its own header and
result ports, its own AXI master into the host-memory cache, its own register
window and its own context base address. The behaviour at the ports is
specified in *Rosarno-SEQ interface*. What is signed off and what is still
open is in *Rosarno-SEQ 1.0 release note*.

Outline and pins
----------------

The unit is 898.56 x 173.34 um (155,756 um2). Its four slices stand in a row
along the north edge, above the spine that holds the top's own logic. The
outline follows from the frozen slice outline of 217.19 x 109.89 um and
from the spine's height (*Rosarno-SEQ specification*, floorplan section):

* Width: 3 um at each end, four slices and three 8 um channels give
  898.75 um, which the floorplan rounds to 898.56 um on the 0.54 um grid of
  ten placement sites.
* Height: the spine's 219 rows of 0.27 um end 59.13 um above the core's
  south edge; a 2 um halo, the slice and the north margin then give the
  die's 173.34 um.

The slices sit at y = 62.21 um and x = 2.93, 228.10, 453.31 and 678.48 um,
all in R0 (the top's routed database, drt-7). The unit is larger than the
specification's first estimate (about 830 x 150 um) because the frozen
slice is 217.19 um wide rather than 196 um and the spine is 59 um tall
rather than 45 um. The outline changes only with the slice outline or the
spine's height.

Signals use M1 to M7 inside the unit, and M8 and M9 carry only its supply
over the whole outline, so no chip-level signal may cross the unit.

.. list-table:: Pins (the top's routed database, drt-7)
   :header-rows: 1
   :widths: 12 8 40 40

   * - Edge
     - Layer
     - Pins
     - Place along the edge
   * - South
     - M5
     - ``hdr_in_*`` (130), ``core_clk``, ``core_rst_n``, ``res_out_*`` (130)
     - ``hdr_in_*`` at x = 383.10 to 445.02 um, ``core_clk`` at 449.05 um,
       ``core_rst_n`` at 449.53 um, ``res_out_*`` at 453.52 to 515.44 um
   * - North
     - M7
     - ``axi_*`` (424)
     - x = 422.80 to 668.18 um, by channel from west to east: AR, R, AW, B
       and W
   * - East
     - M4
     - ``csr_*``, ``reg_clk``, ``reg_rst_n`` (85)
     - y = 14.51 to 46.76 um
   * - West
     - M4
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (20)
     - y = 26.99 to 34.28 um

Pins stand every 0.48 um on M5, 0.51 um on M7 and 0.38 um on M4. The AXI
pins lie over slices 1 and 2, with gaps where the slices' M7 supply straps
run, and their nets reach the spine on M7 between those straps.

Clocks
------

Both clocks enter as single pins. ``core_clk`` runs from the south pin along
the spine to each slice and to the top's own clock gates, and the top's tree
is balanced to the latency of each slice's timing view. ``reg_clk`` feeds
only the register side of the bridge and needs no phase relation to
``core_clk``.

The port budgets below count from the clock as it reaches the unit's port
registers. The chip therefore times each interface with the pin latency that
the unit's hand-off Liberty gives. The top's Liberty views are not yet
written (see Hand-off views), so the latencies are left to be filled.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - Pin
     - Period
     - Latency, slow view (SS, 0.63 V, 100 C)
     - Latency, fast view (FF)
   * - ``core_clk``
     - south, M5, x = 449.05 um
     - 909 ps, 10 ns in shift
     - to be filled from the hand-off Liberty
     - to be filled from the hand-off Liberty
   * - ``reg_clk``
     - east, M4, y = 39.32 um
     - 10 ns
     - to be filled from the hand-off Liberty
     - to be filled from the hand-off Liberty

Resets
------

Both resets are active low, asynchronous at the port and pass a two-flop
synchronizer in their own domain. Every other flop is reset synchronously, so
each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Reset
     - Shortest assertion
     - Alone, it
     - The chip must
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - drops the cached contexts that are not yet written back, the headers
       in flight and the outstanding AXI transfers, and sets the registers
       to their reset values. The unit takes no header for about
       260 cycles after the release, while it clears its tag arrays.
     - reset the interconnect port that serves the unit with the same
       ``core_rst_n`` (it is the unit's ARESETn), and set ``CONTROL.FLUSH``
       and wait until it reads 0 before a reset that must keep the contexts
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - resets only the register side of the register bridge. Configuration
       and counters keep their values, and an access in progress is not
       acknowledged.
     - treat an access that the reset cut as not done. A ``csr_req`` that
       is still high after the release is performed again.

At power-up both resets are asserted with both clocks running, and
``reg_rst_n`` must have been held for 16 ``reg_clk`` cycles before
``core_rst_n`` is released. The order of the two releases is otherwise free.
The unit's AXI valids fall as soon as ``core_rst_n`` is low at the pin,
without the synchronizer, and the interconnect must ignore them while it is
in reset. ``test_mode`` takes both resets straight from their pins and must be
low in functional use.

Port budgets
------------

The unit is closed to these budgets. Delays count from the clock at the
unit's port registers, with a minimum of 0 ps for hold. Inputs are driven
by a ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 4 fF. Shift mode
keeps the functional budgets of all interfaces.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Neighbour
   * - ``hdr_in_valid``, ``hdr_in_data``, ``hdr_in_ready``
     - ``core_clk``
     - 340 ps
     - 340 ps
     - parser
   * - ``res_out_valid``, ``res_out_data``, ``res_out_ready``
     - ``core_clk``
     - 360 ps
     - 360 ps
     - receive DMA
   * - ``axi_*``
     - ``core_clk``
     - 480 ps
     - 500 ps
     - host-memory cache, across the die
   * - ``csr_*``
     - ``reg_clk``
     - 4 ns
     - 4 ns
     - register requester
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - half a period
     - half a period
     - scan controller
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 4 ns
     - 4 ns
     - scan controller

``scan_en`` and ``test_mode`` are held at 0 in functional timing. The resets
are bounded by one period of the mode's clock from their pin and have no
hold check.

AXI master
----------

The AXI pins reach the host-memory cache across the die. Each transfer is a
single aligned beat of 16 bytes, so the unit drives only the signals in
*Rosarno-SEQ interface*, AXI master, and the integration ties the rest.

.. list-table::
   :header-rows: 1

   * - Signal
     - Tie to
   * - ``ARLEN``, ``AWLEN``
     - 0
   * - ``ARSIZE``, ``AWSIZE``
     - 3'b100 (16 bytes)
   * - ``ARBURST``, ``AWBURST``
     - 2'b01 (INCR)
   * - ``WSTRB``
     - all ones
   * - ``WLAST``
     - 1
   * - ``ARLOCK``, ``AWLOCK``
     - 0
   * - ``ARCACHE``, ``AWCACHE``, ``ARPROT``, ``AWPROT``, ``ARQOS``,
       ``AWQOS``
     - The values that the host-memory cache expects for normal,
       non-secure data
   * - ``RLAST``
     - Not read, because a read is one beat

The unit raises ``axi_awvalid`` and ``axi_wvalid`` in the same cycle, and
each stays high until its own handshake, so the host-memory cache may take
AW and W in either order.

The host-memory cache must answer each write within 200 cycles of its W
beat. The 32 victim entries are sized for that at full load (0.1 write-backs
a cycle). A slower answer does not break the function, but it slows fills
and so the whole unit. Reads may take any time and are expected to take
about 1,000 cycles. Responses may return in any order, because IDs are
unique among outstanding transfers. The unit has at most 160 reads
(``axi_arid``, 8 bits) and 32 writes (``axi_awid``, 5 bits) outstanding.

Register port
-------------

The register port sits on the east edge with ``reg_clk`` and ``reg_rst_n``.
It decodes a 16-bit byte address, so each instance needs its own window in
the chip's register map. The requester keeps to the four-phase handshake and
holds address and data stable from the rise of ``csr_req`` to the fall of
``csr_ack``.

Scan
----

Every flop is a scan flop. The kit's ``SDFH`` has only an inverting ``QN``
output, so the data invert at each flop, and a chain of odd length returns
its input inverted. Shift runs at 100 MHz on both clocks with ``scan_en``
and ``test_mode`` high. ``test_mode`` opens every clock gate and takes both
resets from their pins.

Core chain k enters at ``scan_in[k]``, runs through chain k of slices 0 to 3
in turn and then through a share of the top's ``core_clk`` flops, from under
slice 3 back west to ``scan_out[k]``. Where it leaves a slice, including
slice 3, it passes a lockup latch (``DLLx1_ASAP7_75t_L``) that is open while
``core_clk`` is low, because the next flops hang on another branch of the
clock tree. Every latch is clocked from the clock pin of the slice
whose ``scan_in`` or ``scan_out`` it stands at, so it opens half a cycle
after that slice's flops and closes with them. Chain 8 holds the ``reg_clk`` flops alone. No chain ends on the
first stage of a synchronizer.

.. list-table:: Chains (top placement run place-37, slice drt-18)
   :header-rows: 1
   :widths: 12 14 24 14 16 20

   * - Chains
     - Clock
     - Flops
     - Total
     - Lockup latches
     - ``scan_out`` is
   * - 0 to 6
     - ``core_clk``
     - 4 x 854 in slices, 1,344 in the top
     - 4,760 each
     - 4
     - the input
   * - 7
     - ``core_clk``
     - 4 x 847 in slices, 1,333 in the top
     - 4,721
     - 4
     - the input inverted
   * - 8
     - ``reg_clk``
     - 85 in the top
     - 85
     - none
     - the input inverted

A full load of the chains takes 4,760 shift cycles. The chains are stitched
again at each placement, so the top's counts move by a few flops from run to
run. The project's scan shift check traces the chains of the final netlists
and shifts a pattern through each of them.

Supply and IR
-------------

Each slice has M1 and M2 rails, M5 and M6 straps, and M7 straps that are its
supply pins. The spine has the same grid with M5 twice as dense, and M8 and
M9 run over the whole unit. The M8 and M9 straps are 2 um wide and alternate
between VDD and VSS every 2.5 um, with VDD at x = 2.08 + 5k um on M9. The M9
straps are the unit's supply pins. Supply enters from VDD and VSS bumps
straight above them. Each rail has its own 50 um grid, the VSS grid is
offset from the VDD grid by 25 um in x and y, and each bump is a 16 um pad,
which covers three or four M9 straps of its rail wherever it sits.

.. list-table:: Bump map, from the unit's lower-left corner in R0
   :header-rows: 1

   * - Rail
     - Pad centres (um)
     - Pads
   * - VDD
     - x = 12.5 + 50i, y = 12.5 + 50j, i = 0 to 17, j = 0 to 3
     - 72
   * - VSS
     - x = 37.5 + 50i, y = 37.5 + 50j, i = 0 to 17, j = 0 to 2
     - 54

The unit's own static drop, from the pads down, is budgeted at 3% at 1.25
times full-load power, so any drop in the package and bumps is the chip's.
The drop scales with current, so that is 2.4% at full load, which the two
levels share because their drops add.

.. list-table:: IR drop at full load, per rail, from the last sign-off runs
   :header-rows: 1
   :widths: 14 14 16 14 14 28

   * - Level
     - Share
     - Share at 1.25 x
     - VDD
     - VSS
     - Run
   * - slice
     - 0.6%
     - 0.75%
     - 0.444%
     - 0.554%
     - sign-off of slice drt-26
   * - top
     - 1.8%
     - 2.25%
     - 1.027%
     - 1.477%
     - sign-off of top drt-9, fed at the bump pads
   * - unit
     - 2.4%
     - 3.0%
     - 1.471%
     - 2.031%
     - sum of the two (``make check-ir_drop``)

Both runs are of the present RTL. The slice is fed where the top's M8
straps cross its M7 pins, at points 10 um apart along each pin; the top's
worst VSS drop is at slice 3's pins and its worst VDD drop at a victim
register file (``u_victims.g_low[1]``), at 252.2 mW for the unit at TT.
The top is fed at the pads of the bump map, at the points where the rail's
M8 straps cross its M9 straps under each pad (``flow/rseq_top/ir_sources.py``
writes them from the floorplan into ``signoff/rseq_top.sources.toml``), so
the drop along M8 and M9 between pads counts.

For IR each ``fakeram_256x128`` counts at 4.0 mW and each register file at
1.5 mW, 93.5 mW for the unit's 29 SRAMs, which puts about 1 W/mm2 over each
slice before any standard cell. The routed netlists (top drt-5, slices
drt-12) drew 49.6 mW in standard cells and 114.8 mW in macros at full load at
TT. The macro figure rests on the typical-only SRAM views and is an estimate.

Placing two units
-----------------

The unit is built and analysed in R0, with the header and result pins facing
the parser and the receive DMA to the south and the AXI pins facing the
host-memory cache to the north. A mirror about the vertical axis (MY)
changes nothing inside the unit and exchanges its east and west edges.

Nothing of the chip but the bump pads may overlap the unit, on any layer.
The chip's own M8 and M9 grid stops at the unit's edge, and the unit is fed
through the pads above it. In front of each stretch of pins the chip leaves
room for its routing to reach them. The east and west edges hold 85 and 20
pins within 33 um, which take about 5 um of vertical tracks on M5 at
0.048 um, so a 10 um keep-out beside each of these edges leaves half of its
M5 tracks free.

The bump map above is the one that the unit's grid was planned and its IR
estimated with. The chip keeps that pad phase by placing a unit in R0 with a
VDD pad centre 12.5 um in x and y from its lower-left corner, or in MY with
one 12.5 um from its lower-right corner. Two units side by side then stand in
one of two ways:

* Both in R0, the second 950 um east of the first (19 bump pitches). The
  51.44 um channel between them takes the first unit's register port and
  the second unit's scan pins.
* The first in R0 and the second in MY, with its lower-left corner 926.44 um
  east of the first one's. The two register ports then face each other
  across a 27.88 um channel, and the scan pins sit at the outer ends.

The first keeps both units identical. The second saves 23.56 um of width and
brings the two register ports together. A 900 um pitch would keep the phase
in R0 too, but its 1.44 um channel cannot take the east and west pins. The
top's sign-off IR run is fed at the pads of this map, so in any other pad
phase the chip's own IR run, fed at its pads, is the figure that counts.

Both units draw from the same VDD and VSS bumps and the same supply. They
need no isolation from each other.

Software setup
--------------

Host memory must hold a valid context for every key before its first header
arrives, because the unit fetches whatever is stored at ``BASE + K x 16``.
Software writes ``BASE_HI`` and ``BASE_LO`` while no header is in flight,
and sets ``CONTROL.ACK_INTERVAL`` if the reset value of 16 does not suit.
Every write to ``CONTROL`` sets the interval, including the one that starts a
flush.

The two instances keep no coherence with each other. If one key can arrive
on both ports, the two instances must use different ``BASE`` values, placed
so that their contexts never overlap, because each instance would otherwise
write back its own copy over the other's.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, and ``make
handoff`` then collects the views in ``build/handoff/rseq_top/`` and
``build/handoff/rseq_slice/``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - Notes
   * - GDS
     - ``rseq_top.gds``
     - The slices' layout merged in. The SRAMs and register files are empty
       cells, because the kit has no layout for them.
   * - Netlist
     - ``rseq_top.v``, ``rseq_slice.v``
     - The top's cells with the scan chains stitched, and four instances of
       ``rseq_slice``, whose netlist is the second file
   * - SPEF
     - ``rseq_top.spef``, ``rseq_slice.spef``
     - One file a level for both corners, because ASAP7 has one set of
       extraction rules. The slice's file is read into each of the four
       instances.
   * - SDC
     - ``rseq_top.sdc``
     - The flow's functional constraints with the port budgets above, in
       which ``scan_en`` is left free for placement repair. Shift mode is
       ``constraints/rseq_top_shift.sdc`` with
       ``constraints/rseq_top_scan.sdc``.
   * - Slice views
     - ``rseq_slice.lef``, ``rseq_slice_slow.lib``,
       ``rseq_slice_typical.lib``, ``rseq_slice_fast.lib``
     - The slice's abstract and timing views, which the top was built with
   * - LEF and Liberty of the top
     - none yet
     - No flow step writes them yet. Until one does, the chip has no
       abstract or timing view of the unit, and the clock latencies above
       stay open.

Every SRAM and register-file view of the kit is typical only (0.7 V, 25 C),
with 218 ps from clock to output and 50 ps of setup and hold. They are timed
at SS and FF with a 10% derate, so every timing and power figure that
involves an SRAM is an estimate. The kit's register-file models do not match
their LEF, so simulations use the project's own models with the LEF's ports.
