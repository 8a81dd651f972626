Top placement: long paths in the spine RTL
==========================================

Runs place-4 to place-7 placed the top with ``make top-place`` against the
slice's placement views and read the flow's place report
(``place_report.tcl``, placement parasitics, ideal clocks, SS with scan
flops, clock gates, 5% OCV and 30 ps uncertainty). Place-4 is the committed
RTL of place-3, the others carry the RTL changes below.

Starting point
--------------

The third placement's worst paths were all in the spine RTL: unregistered
AXI inputs running about 400 um into the event counters and the fetch's read
count, the merge's result path and the dispatch's park path at about 20
levels each, the victim buffer's reservation flags into ``gate_en``, and the
victim register files into ``axi_awaddr``. Place-4 showed the same paths,
and also the slice pins, because the first set of slice views carried the
slice's unbuffered placement clock (a clock tree path of 2.3 to 6.3 ns)::

    u_slice0/core_rst_n (rseq_slice)     -1833.31  616.68 -2449.99 (VIOLATED)
    u_csr_regs.misses[30]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  850.26 1652.86 -802.59 (VIOLATED)
    u_early_headers.g_bank[0].u_handle.u_ram/wdata_in[33] (fakeregfile_128x64)  829.00 1516.09 -687.09 (VIOLATED)

The slice views were replaced while place-6 ran, so its synthesis used the
first set and its placement report the second. Place-7 used the second set
throughout, and with it the slice pins no longer lead the report.

Changes
-------

We changed the RTL and kept every port behaviour and the 10-cycle hit
latency:

* AXI inputs end in flops. R beats and B responses are registered before
  they reach the fill buffer or free a victim entry, and the AR handshake
  is counted from a flop.
* Counter events are registered at their source and again at the counters.
  The flush request, the slot release and the in-flight table's releases
  leave from flops.
* The fetch recovers the key and adds the base in cycles of their own, and
  the victim buffer registers its read data before it adds the base. Both
  copy the base register with each key, because it sits at the east end.
* The merge decodes the response kind and looks up the replayed flag on the
  way into its response registers, picks the direct result from these
  flags, and has a second output register, so ``res_out_ready`` ends at the
  output stage.
* The dispatch picks a resend by id only and reads its fields when it sends
  it, forms ``gate_en`` from flops, picks its fill or flush operation
  one-hot, takes its header fields by source rather than by the operation
  that wins, and keeps its own copy of the victim reservation flags. The
  fetch offers fills one-hot, and each slice gets its own reset flop.
* Counters, configuration registers, victim flags, in-flight busy flags
  and the early-header free flags have enables that cover the reset, so that
  synthesis gives them clock gates.

A park register in front of the early-header buffer would have cut its write
path, but it delays every replay list by a cycle, and with it the workload
run took 89.3 headers per 100 cycles at seed 1 against the check's 95, so it
was left out. The figure moves by several points with any change of timing.
With the committed RTL it ranges from 91.6 to 98.0 over bench seeds 2 to 19,
and 8 of those 18 seeds fall below 95.

Results
-------

=========================================  ===========  ===========  ===========
figure                                     place-4      place-6      place-7
=========================================  ===========  ===========  ===========
setup WNS, slow (ps)                       -2450.0      -1114.3      -973.3
setup TNS, slow (ps)                       -6.91e6      -5.96e6      -5.60e6
hold WNS, worse corner (ps)                -1101.9      -7.9         -6.8
worst flop, macro or output endpoint (ps)  -802.6       -550.0       -488.0
flops behind clock gates                   83.74%       91.70%       91.70%
cells after synthesis                      43,825       44,330       44,642
global-route overflow                      47,670       41,802       46,554
=========================================  ===========  ===========  ===========

Place-5, the first run with the changes, gave -2287.5 ps (slice pins) with
the first views and is not listed.

What is left
------------

The worst endpoints are now the SE pins of the scan flops. ``scan_en`` is
timed at the core clock in the flow (``scan_free.sdc``), and the placer's
buffer chain across the spine takes about 1.3 ns::

    u_dispatch.gate_en[3]$_SDFF_PN1_/SE (SDFHx2_ASAP7_75t_L)  827.86 1801.19 -973.33 (VIOLATED)

The worst functional endpoints of place-7 are the merge's handle read into
``res_out_data`` (-488 ps), the resend's fields into the lookup registers
(-471 ps), the fetch's base addition (-462 ps, its copy of the base lands
far from the adder) and the park write into the early-header buffer
(-434 ps). Each crosses about 250 um of spine in one cycle. The counters
miss by about 310 ps on the synchronized core reset, which reaches the east
end of the spine about 1.1 ns after the clock. The AXI valids are ANDed with
the same reset, whose flop sits by ``core_rst_n`` on the south edge, 150 um
from the AXI pins (``axi_wvalid`` -280 ps). Placement runs no timing repair,
so these figures are before any repair.

Place-8: one-hot table reads, reset copies and the fetch carry
--------------------------------------------------------------

The RTL of place-8 was not kept, because its worst functional path is worse
than place-7's. The committed RTL is that of place-7 with the park queue of
16 entries. Only the place report below was kept.

The place report now also times the design from the flops, the macro clock
pins and every input but ``scan_en`` and ``test_mode``, and prints that
functional WNS on its own line, with the endpoint list in
``3_place_top_functional.txt``. Run against the place-7 database it gives
-488.0 ps, the figure quoted above.

Place-8 carries three RTL changes, all with the 10-cycle hit latency kept:

* The in-flight table is read by one-hot selects. The merge keeps each
  response id one-hot beside the binary one, and its result-order FIFO and
  park queue hold one-hot ids, and the dispatch keeps the resend id one-hot.
  This removes the 5-to-24 decoder in front of the table on both read ports.
* Every top unit takes the synchronized core reset through a flop of its own,
  one flop deep everywhere. The handshake outputs are also ANDed with the
  synchronizer output, so they still fall in the first cycle of the
  synchronized reset (the bench checks this at the third edge).
* The fetch adds the 40 key bits to the base and keeps the carry, and adds
  the carry to the upper 20 base bits as the address enters ``axi_araddr``.

A pick register in front of the table read for ``res_out_data`` was tried at
RTL first. It made the hit latency 11 cycles, and the bench holds it to the
interface's 10, so it was dropped before placement.

The functional paths after place-8::

    slow  setup WNS   -807.5 ps, TNS -6139990.6 ps; hold WNS     18.8 ps, TNS        0.0 ps
    fast  setup WNS   -368.2 ps, TNS -1373212.1 ps; hold WNS      2.2 ps, TNS        0.0 ps
    slow  functional setup WNS   -655.7 ps
      -655.7  _84729_/QN -> u_dispatch.lookup_psn[9]$_DFFE_PP_/D
      -580.7  _84729_/QN -> u_early_headers.g_bank[0].u_body.u_ram/wdata_in[8]
      -444.9  u_core_reset.u_sync.sync_out$_DFF_P_/QN -> axi_arvalid
      -358.7  _84733_/QN -> u_merge.res_out_data[...]$_DFFE_PP_/D
      -297.5  u_dispatch.flush_state[...]$_SDFFE_PN0P_/QN -> u_early_headers.front_tail[...][...]$_DFFE_PP_/D
      -175.3  u_fetch.lookup_key[...]$_DFFE_PP_/QN -> u_fetch.lookup_low[...]$_DFFE_PP_/D

``_84729_`` and ``_84733_`` are head pointer flops of the park queue and the
result-order FIFO.

=========================================  ===========  ===========
figure                                     place-7      place-8
=========================================  ===========  ===========
setup WNS, slow (ps)                       -973.3       -807.5
setup TNS, slow (ps)                       -5.60e6      -6.14e6
hold WNS, worse corner (ps)                -6.8         2.2
functional setup WNS, slow (ps)            -488.0       -655.7
merge read into ``res_out_data`` (ps)      -488.0       -358.7
shared table read into the lookup (ps)     -470.9       -655.7
park write into the buffer (ps)            -434.1       -580.7
fetch base addition (ps)                   -462.1       -175.3
counters on the core reset (ps)            -313.4       above -70.4
worst AXI handshake output (ps)            -279.9       -444.9
flops behind clock gates (netlist)         91.70%       93.88%
cells after synthesis                      44,642       49,395
global-route overflow                      46,554       3,825
=========================================  ===========  ===========

The counters are no longer among the 2,000 worst core-clock endpoints, which
end at -70.4 ps. The flop share was taken with ``gated_flops.py`` on the
synthesized netlist. The merge read, the fetch addition and the counters
improved as planned. The
shared read got worse. Its one-hot select now leaves a 16-entry mux of 24
bits at the park queue head instead of 5 bits, and the placer put the table
further from the dispatch, so the read data spend about 450 ps on the way
back to the lookup registers. The AXI valids and readies got worse because
the synchronizer, which now drives only nine flops and seven port gates,
was placed away from the north edge, and the ports still wait on its
output. The changes added 4,753 cells after synthesis, and their split
by module was not compared.

Still open: the shared read needs its park and resend selects to leave from
flops beside the table (a registered queue head), or a copy of the fields
beside the dispatch. The AXI port gating should start from a flop by the
north edge, which the interface's reset timing does not yet allow. The
workload rate stayed at 97.18 headers per 100 cycles at seed 1, and other
seeds were not run. The overflow fell from 46,554 to 3,825 between
the two runs. Place-8 also used the slice's newer placement views, so this
change is not credited to the RTL alone.

Place-12 and place-13: selects from flops, resend and park registers
--------------------------------------------------------------------

Both runs placed the top against the slice placement views of the main
build, with the current floorplan. Every change keeps the 10-cycle hit latency and the port
behaviour, and the bench passed on each RTL before it was placed.

Place-12 carries the first set of changes:

* Both merge queues keep their head entry in a register, and the merge keeps
  the head's one-hot table select in flops beside it. The table takes
  one-hot selects on both read ports, and the shared read chooses between
  the park queue's select and the dispatch's resend select.
* A resend passes two registers. The resend register holds the picked id,
  and the send register takes the lookup fields from the table in a cycle
  with no park queued, so only flops drive the slice port registers.
* The register block takes the core reset through a flop of its own, and the
  bridge's core side is released with it. The other units keep the
  synchronizer output, so the synchronizer stays near the middle.
* The fetch adds the key to the low 40 base bits and picks the upper bits or
  their increment by the carry. The AR registers load whenever the lookup
  stage holds a miss and no read is offered.

Place-12 gave a functional WNS of -414.4 ps. The counters left the list of
the 2,000 worst endpoints (which ends at -169.7 ps), the send register is
not in it either, the park write into the buffer fell to -180.7 ps, and the merge
read to -316.2 ps. The fetch got worse. Synthesis folded the carry choice
back into an incrementer, and the placer put the 60 address flops at the
north-west next to the AR registers, so the adder's carry crossed the spine
before the increment::

    -414.4  u_fetch.lookup_key[11]$_DFFE_PP_/QN -> u_fetch.lookup_address[58]$_DFFE_PP_/D
    _46190_/Y (OA211x2_ASAP7_75t_R) @(626,27)  504.0 ... _46191_/Y (OR5x1_ASAP7_75t_L) @(294,4)  880.9

The merge's other paths started at the registered answer kinds and went
through the lane and direct choices (``new_result_q`` to ``res_out_data``,
``next_id``, the park queue and the table bodies, -209 to -316 ps). The
victim buffer's write data went through the eviction lane choice and the
inverse hash (-215.9 ps). The dispatch's copy of the victim reservation
flags was placed at x = 659 um, next to the victim buffer, and its paths
into the replay engine and the fill registers spend about 250 ps on the way
back to the dispatch (-278.1 ps).

Place-13 adds:

* The merge chooses both lanes, the direct result with its one-hot table
  select, and the eviction beat from the answers on their way into its
  response registers.
* The early-header buffer writes each park from a register beside its banks,
  one cycle after the park leaves the merge, while the count of written parks
  moves at once. A list is read three clock edges after its last park is
  counted, so no list waits for the register. Assertions in the buffer check
  that no header, and no link that a list follows, is read before its write,
  and the bench ran with them.
* The fetch registers the low sum, the carry and the upper increment, and
  the carry picks the upper bits as the AR registers load.

A register on the victim buffer's ``wanted`` flags was also tried before
place-13. It took the workload run to 94.16 headers per 100 cycles at seed 1,
below the check's 95, so it was left out.

Place-13 moved the merge read to -94.1 ps, the fetch to -242.1 ps and the
other merge paths out of the list, and the functional TNS fell from
-397,224 ps to -257,275 ps. The worst endpoint is now the shared read
itself, into the park register and the send register. Its select mux is
driven by the park queue's nonempty flag, whose inverter the placer put at
the east end next to the flag's other loads, so the control alone takes
730 ps::

    -490.5  u_merge.u_parks.nonempty$_SDFF_PN0_/QN -> u_early_headers.write_header[97]$_DFFE_PP_/D
    u_merge.u_parks.nonempty$_SDFF_PN0_/QN @(360,31)   70.0
    _42625_/Y (INVx4_ASAP7_75t_R) @(684,32)            354.5
    _61403_/Y (AO21x2_ASAP7_75t_R) @(361,24)           798.4

After place-13 the read's choice between park and resend was given a flop of
its own (``park_read``, loaded with the queue's next nonempty flag). That
RTL passed the bench but was not placed.

=========================================  =============  =============  =============  =============
figure                                     place-7        place-8        place-12       place-13
=========================================  =============  =============  =============  =============
setup WNS, slow (ps)                       -973.3         -807.5         -805.5         -862.6
setup TNS, slow (ps)                       -5.60e6        -6.14e6        -5.90e6        -5.69e6
hold WNS, worse corner (ps)                -6.8           2.2            -10.1          -9.4
functional setup WNS, slow (ps)            -488.0         -655.7         -414.4         -490.5
merge read into ``res_out_data`` (ps)      -488.0         -358.7         -316.2         -94.1
shared table read (ps)                     -470.9         -655.7         -180.7         -490.5
fetch base addition (ps)                   -462.1         -175.3         -414.4         -242.1
counters on the core reset (ps)            -313.4         above -70.4    above -169.7   above -18.6
victim reservation copy (ps)               not taken      not taken      -278.1         -293.5
worst AXI handshake output (ps)            -279.9         -444.9         -178.1         -255.2
flops behind clock gates (netlist)         91.70%         93.88%         92.02%         91.92%
cells after synthesis                      44,642         49,395         50,321         49,991
global-route overflow                      46,554         3,825          868            531
=========================================  =============  =============  =============  =============

The shared-read row gives its worst endpoint: the lookup registers for
place-7 and place-8, the buffer's write data for place-12 (the send register
is not among its 2,000 worst) and the park register for place-13. The hold
figures of place-12 and place-13 are at the fast corner, on 7 and 6
endpoints, before any repair. The committed RTL synthesizes to 47,040 cells with the
16-entry park queue, so these changes add 2,951 cells, 2,452 of them in the
in-flight table, whose reads are now AND-OR trees over one-hot selects
instead of muxes. The workload run took 97.74 headers per 100 cycles at seed 1
for both RTLs. Over seeds 1 to 10 it took 90.6 to 97.9 (3 seeds below 95)
against 91.4 to 97.2 (7 below 95) for the committed RTL.

Still open: the victim reservation copy belongs beside the dispatch, but the
placer puts it beside the victim buffer. The fetch's low sum still crosses
the spine in the cycle of the addition, because its flops land by the AR
registers, so it needs a cycle of its own. The AXI valids still wait on the
synchronizer output (``axi_wvalid`` -255.2 ps at place-13). The response ids
now decode into the direct select at the slice pins (-182.8 ps).

Place-14: the committed RTL with lockup latches
-----------------------------------------------

Place-14 is the committed RTL (the place-13 changes plus ``park_read``) with
the lockup latches in the scan stitch, placed by ``make top-place`` against
the views of the slice's clock-tree stage (``slice_views_cts``), as
place-9 to place-11 were. It reads -578.0 ps functional WNS and -260.9 ns
TNS over 2,346 endpoints at SS. The five-round global-route estimate fell to
8 overflows, against 531 for place-13. Synthesis gave 45,274 cells
(``synth_stat.txt``), and 91.92% of the flops are behind clock gates.

The worst paths are new. Inside the early-header buffer, ``request_first``
and ``request_ready`` reach ``list_head`` and ``list_tail`` through nine
repair buffers of about 85 ps each (-578.0 ps), and ``park_read`` drives the
shared read's select into the dispatch's send registers and the buffer's
write data (-484 ps)::

    -578.0  u_early_headers.request_first[2][1]$_SDFFCE_PN0P_/QN -> u_early_headers.list_head[7]$_DFFE_PP_/D
    -483.8  u_merge.park_read$_SDFF_PN0_/QN -> u_early_headers.write_header[70]$_DFFE_PP_/D
    -479.9  u_merge.park_read$_SDFF_PN0_/QN -> u_dispatch.send_set[4]$_DFFE_PP_/D

The cause of both is where the placer puts the logic. We read the flops' x
positions in the placed database (p5, median and p95, in um):

=====================  ======  ======  ======
unit                   p5      median  p95
=====================  ======  ======  ======
``u_ingress``          270     362     397
``u_dispatch``         277     377     563
``u_inflight``         252     406     542
``u_merge``            305     438     665
``u_fetch``            260     517     611
``u_early_headers``    241     616     685
``u_victims``          463     667     700
``u_csr_regs``         723     744     763
=====================  ======  ======  ======

The early-header buffer's register files stand at x 163 to 233 um, while
the median of its flops is at 616 um, and the merge sits west of the fetch,
against the plan's order. Most of the worst paths run 400 to 800 um. Keeping
each unit's cells in its own stretch of the spine is the next step, before
more RTL.

Replay accept, request flags and park read after place-15
---------------------------------------------------------

Place-15 left three groups of functional endpoints at SS after placement,
all crossing the spine between the dispatch, the in-flight table and the
early-header buffer::

    -425.0  u_dispatch.victim_reserved[2]$_SDFFE_PN0P_/QN -> u_early_headers.request_count[3][1]$_SDFFCE_PN0P_/D
    -410.6  u_early_headers.request_first[3][0]$_SDFFCE_PN0P_/QN -> u_early_headers.list_tail[1]$_DFFE_PP_/D
    -371.1  u_merge.park_read$_SDFF_PN0_/QN -> u_early_headers.write_header[43]$_DFFE_PP_/D

The first runs from the dispatch's copy of the victim reservation flags
through its choice of fill or flush operation into ``replay_accept``, which
popped the buffer's replay request and moved its counters and front
registers in the same cycle. About 550 ps of it is logic in the dispatch and
about 500 ps is buffered wire to the buffer's request flops. The second goes
from the request pointer through the ready flag of each slice's oldest
request and the list pick to the list registers, with two long wires on the
way. The third is the choice between park and resend in front of the table's
shared read, which one flop drove on all 24 select lines.

Changes
~~~~~~~

All changes keep the port behaviour and the 10-cycle hit latency:

* The buffer pops a finished list's request and returns its replay credit a
  cycle after the accept, from a flop (``pop_pending``), so the accept ends
  only the list. In that cycle the slice of the finished list is left out of
  the pick, because its request flops still show the popped request. Only a
  slice whose next list is ready at once loses a cycle.
* The ready flag of each slice's oldest request is kept in a flop
  (``list_ready``), formed from the next values of the request counters, so
  it is never late and the pick starts from flops.
* The in-flight table has a read of its own for the resend (the 64-bit body),
  and the park read takes the park queue's select directly. The merge's
  ``park_read`` flop is gone. The send register still loads only while no
  park is queued, as before.
* A park passes a second register (``staged_*``) on its way to the banks.
  The bank write now comes two edges after the park is counted, and the first
  read of a list three edges after, so no list waits. The buffer's assertions
  cover the new register as well.
* The dispatch starts a flush from a flag formed a cycle ahead
  (``flush_ready``) from the reservation it saw then, so its operation choice,
  and the replay accept behind it, no longer start from the reservation copy.
  The victim buffer takes a reservation back only at an eviction, which comes
  in the cycle that ends the slice's flush or fill wait, or when the slice
  stops wanting one, which it does not while the flush walks. Each flush
  operation starts a cycle later.

Three other versions were tried and left out. Picking the next list a cycle
ahead, with its head and tail in flops, took the workload run to 94.26
headers per 100 cycles at seed 1, below the check's 95. Starting fills as
well as flushes from the one-cycle-old reservation, which would remove the
reservation copy from the fill offer, was run only in the workload test. It
gave 95.30 at seed 1
and 91.48, 96.68, 96.30 and 95.32 at seeds 2 to 5, against 97.74, 93.12,
92.16, 97.92 and 92.80 for the kept RTL at seeds 1 to 5 (97.74, 90.64, 92.16,
97.92 and 92.80 for the committed RTL). It was left out because the fill path
is not among the worst after these changes and seed 1 came close to the
check. A decoded-id form of the merge's direct select was also synthesized,
and its path grew from 665 to 762 ps, so it was dropped.

Results at synthesis
~~~~~~~~~~~~~~~~~~~~

No placement was run in this round, because the machine's cores were taken
by routing runs. The paths below were timed by OpenSTA on the synthesized
netlists at SS without wires (ideal clocks, 30 ps uncertainty), the
committed RTL from place-15's ``1_2_yosys.v`` and the new RTL from its own
synthesis. Levels count cell outputs after the launching flop.

======================================================  ===============  ===============
path                                                    place-15 RTL     new RTL
======================================================  ===============  ===============
reservation copy to request count                       16 lv, 640 ps    no path
reservation copy to front head and tail                 17 lv, 672 ps    no path
reservation copy to the slice's replay credit           13 lv, 531 ps    no path
dispatch to ``pop_pending`` (replay accept)             not a flop       8 lv, 369 ps
dispatch to ``tail_issued``                             13 lv, 562 ps    11 lv, 478 ps
dispatch to the bank read enable                        12 lv, 560 ps    10 lv, 506 ps
request pointer to list head                            12 lv, 521 ps    7 lv, 344 ps
  (to ``list_ready``, then ``list_ready`` to head)                       10 lv, 408 ps
park choice to the buffer's park register               9 lv, 448 ps     5 lv, 277 ps
park choice to the send register                        9 lv, 448 ps     5 lv, 258 ps
reservation copy to ``fill_data``                       13 lv, 530 ps    13 lv, 510 ps
cells after synthesis (``synth_stat.txt``)              45,274           46,821
flops behind clock gates (``gated_flops.py``)           91.92%           91.95%
======================================================  ===============  ===============

The new RTL's park paths start at ``park_select`` and ``resend_read_select``.
The dispatch's paths into the buffer now start at its own flops
(``fill_state``, ``flush_ready``), which the placer keeps beside the dispatch,
rather than at the reservation copy, which it put beside the victim buffer.
By module (``synth_module_cells.txt``) the in-flight table grew by 1,046
cells for the resend read and the buffer by 489 for its park register and
flags. Path delays move by about 50 ps between syntheses of the same logic
with unrelated changes, so the table gives levels as well.

Still open: the merge's direct select from the slice's ``resp_id`` pins
(15 levels, 665 ps at synthesis, -240.5 ps at place-15) is now the longest
top path at synthesis. The fill offer still starts from the reservation copy
(-165.6 ps at place-15). The replay accept still reaches the bank read
enables in the cycle of the accept, because the engine follows one link a
cycle. None of these figures has been placed yet, so the placement target
of -45 ps is not shown to be met.

Placement: place-21
~~~~~~~~~~~~~~~~~~~

place-21 placed this RTL with the committed flow on 4 threads, against the
placed slice's views, once cores were free. The worst functional path is now
a single one, into the slice 0 gate enable, and the rest of the spine moved
up by 150 to 250 ps::

    slow  functional setup WNS   -498.8 ps
    slow  functional setup TNS   -32096.8 ps over the worst 2346 endpoints

      -498.8  u_dispatch.send_valid$_SDFFE_PN0P_/QN -> u_dispatch.gate_en[0]$_SDFF_PN1_/D
      -255.9  u_core_reset.u_sync.sync_out$_DFF_P_/QN -> axi_arvalid
      -196.5  u_core_reset.u_sync.sync_out$_DFF_P_/QN -> axi_awvalid
      -133.8  u_slice0/resp_id[0] -> u_merge.direct_select[18]$_DFFE_PP_/D

==========================================  ==============  ==============
figure                                      place-15        place-21
==========================================  ==============  ==============
functional setup WNS at SS                  -425.0 ps       -498.8 ps
functional setup TNS, worst 2,346           -180.5 ns       -32.1 ns
second worst functional endpoint            -416.2 ps       -255.9 ps
hold WNS at FF                              -34.8 ps        -5.3 ps
instances                                   54,463          55,419
==========================================  ==============  ==============

The gate enable of each slice is launched from a flop beside the slice's
clock pin (the slice gives it 250 ps), and it opens for anything that may
reach the slice's port registers in the next cycle, a resend among them.
``send_valid`` now has 24 loads after buffering, since the resend read also
waits on it, and its path to slice 0's enable flop is about 650 ps of logic
and 350 ps of buffered wire. The reset synchronizer's paths to the AXI valids
and the merge's direct select from ``resp_id`` follow.

Gate-enable copies, reset copies and the direct select: place-22 and place-23
-----------------------------------------------------------------------------

The RTL of this round is not kept. place-22 cut the worst path by 46 ps but
left five times place-21's functional TNS, and place-23, which carries the
fix for place-22's worst paths, was stopped before its placement ended. The
committed RTL is place-21's.

Place-21 left three groups of functional endpoints. The gate enable of
slice 0 waited on ``send_valid``, which drives the resend read and the
lookup field selects. The synchronized core reset ran in one tree to every
flop of the spine and into the handshake outputs. The merge's direct select
looked up the replayed flag by ``resp_id`` before it chose the slice.

Changes
~~~~~~~

All changes keep the port behaviour in functional mode and the 10-cycle hit
latency. Place-22 carries the first two, place-23 all four:

* Every ``drive_next`` term that came from a widely loaded flop now comes
  from a one-hot copy with one flop per slice: ``send_here`` and
  ``high_here`` in the dispatch, ``new_here`` in the ingress and
  ``replay_offer_here`` in the early-header buffer. Each copy is loaded from
  the next values of its originals, and the dispatch asserts in every cycle
  outside reset that each copy equals its original. The bench ran with the
  assertions. The other terms (fill state, walk flags, port registers,
  ``fill_waiting``, ``slot_wanted``, ``miss_waiting``) come from flops with
  few loads or from shallow logic.
* Each spine unit, the register block included, takes the core reset from a
  flop of its own (``unit_reset_n``), all loaded on the same edge from the
  synchronizer. The handshake outputs are ANDed in ``rseq_top`` with the
  synchronizer output, so they still drop in the first cycle of the
  synchronized reset, and inside each unit with its copy. The units enter and
  leave reset one cycle later than before, so ``axi_bready`` and
  ``axi_rready`` rise one cycle later after a release, which the interface
  document would have to say. Place-22 still had a test-mode bypass mux behind each
  copy; place-23 has none (see below).
* The merge forms the select of the direct result from the lowest and the
  second lowest result, decoded from the pins, and takes the second only
  when the lowest was replayed. This is the same choice as before because at
  most one result in the response registers is a replayed one, which an
  assertion checks. The select register loads on any result, so its enable no
  longer waits for the replayed flag.
* The dispatch registers the flush drain's quiet flag, whose sources sit all
  along the spine. The walk starts one cycle later.

Place-22
~~~~~~~~

The gate enable paths fell out of the top of the list, and the reset's paths
into the spine units got shorter, but the test-mode mux behind each reset
copy was placed away from the copy's tree. The mux output carries a slew of
more than 3 ns, and the register block's counters became the worst
endpoints::

    slow  functional setup WNS   -452.8 ps
    slow  functional setup TNS  -177789.7 ps over the worst 2347 endpoints

      -452.8  csr_reset_q$_DFF_P_/QN -> u_csr_regs.headers[30]$_SDFFCE_PN0P_/D
      -278.5  unit_reset_q[4]$_DFF_P_/QN -> u_early_headers.list_ready[1]$_SDFF_PN0_/D
      -258.7  u_merge.parked_headers[8]$_SDFFE_PN0P_/QN -> u_dispatch.walk_wait[1]$_SDFFE_PN0P_/D
      -256.4  u_slice0/resp_id[0] -> u_merge.direct_select[8]$_DFFE_PP_/D
      -209.1  u_dispatch.resend_slice[0]$_DFFE_PP_/QN -> u_dispatch.retry_head[2][4]$_DFFE_PP_/D
      -206.4  u_dispatch.fill_state[0][1]$_SDFFCE_PP0P_/QN -> u_dispatch.fill_data[26]$_DFFE_PP_/D
      -188.5  u_core_reset.u_sync.sync_out$_DFF_P_/QN -> axi_awvalid
      -101.5  u_dispatch.replay_credit[0]$_SDFF_PN0_/QN -> u_dispatch.gate_en[0]$_SDFF_PN1_/D

    csr_reset_q$_DFF_P_/QN                 65.0
    _70798_/Y (OAI21x1_ASAP7_75t_R)       144.2   slew 3775.3
    place23428/Y (BUFx5_ASAP7_75t_R)      819.9

The worst gate enable path now starts at a port register beside slice 0
(``replay_credit``). Its OR tree stays where global placement put it, near
the dispatch, and only the launch flop is moved under the slice's clock pin,
so about 400 ps of the path is buffered wire back to the pin. The AXI valids
improved by 67 to 81 ps, but the synchronizer's own test-mode mux shows the
same slew (772 ps) and leaves ``axi_awvalid`` at -188.5 ps. Hold at FF is
-7.4 ps on 12 endpoints, before any repair, and the five-round global-route
estimate gave 7 overflows.

Most of the TNS comes from paths that were short of time in place-21 by
much less, with the units at nearly the same x positions (medians within
50 um):

=============================================  ==========  ==========
worst endpoint of the group                    place-21    place-22
=============================================  ==========  ==========
merge ``lane_select``                          -40.6 ps    -138.6 ps
dispatch ``fill_data``                         -93.6 ps    -206.4 ps
dispatch ``retry_head``                        -58.4 ps    -209.1 ps
dispatch ``walk_wait`` (flush drain)           -17.0 ps    -258.7 ps
buffer ``list_ready``                          -66.7 ps    -278.5 ps
=============================================  ==========  ==========

Only the last of these goes through a changed net (the buffer's reset copy
and its mux). The others did not change in the RTL, so single paths move by
100 ps or more between placements of similar netlists, and a comparison of
two runs says little about one path.

The copies then lost their test-mode bypass. In test mode the synchronizer
is bypassed, so the copies take the port's value a cycle later, as the
slices' reset flops in the dispatch already did.

Place-23
~~~~~~~~

Place-23 was started with all four changes and stopped during global
placement at the end of this round, so it has no placement figures. Its
synthesis gave 46,856 cells (46,746 for place-22) with 91.69% of the flops
behind clock gates (91.70% for place-22). The one-hot copies and the reset
copies are not gated, like the flops they copy (``send_valid``,
``high_pending``, ``new_valid``, ``read_valid`` and the slices' reset flops),
and they cost 0.25 points against the committed RTL.

OpenSTA on place-23's synthesized netlist at SS without wires (ideal clocks,
30 ps uncertainty) gives these arrivals:

===============================================  ================
endpoint                                         arrival
===============================================  ================
``u_merge.direct_select[18]``                    741 ps, 14 levels
``u_dispatch.walk_wait[1]``                      346 ps
``u_dispatch.gate_en[0]``                        269 ps
``axi_awvalid`` (379 ps required)                218 ps
===============================================  ================

The direct select is no shorter at synthesis than the 665 ps (15 levels)
recorded for the committed RTL. The lookup of the replayed flag by id still
comes first on the path, ahead of the final choice, so the change has not
shown a gain yet and must be judged on a placement.

Results
~~~~~~~

==========================================  ==============  ==============
figure                                      place-21        place-22
==========================================  ==============  ==============
functional setup WNS at SS                  -498.8 ps       -452.8 ps
functional setup TNS, worst 2,346           -32.1 ns        -177.8 ns
setup WNS at SS, all paths                  -944.8 ps       -847.5 ps
hold WNS at FF                              -5.3 ps         -7.4 ps
instances                                   55,419          56,151
cells after synthesis                       46,821          46,746
flops behind clock gates                    91.95%          91.70%
global-route overflow (estimate)            not recorded    7
==========================================  ==============  ==============

The bench (``lock,design,bench``) passed on every RTL of this round, and the
workload run took 97.74 headers per 100 cycles at seed 1 each time, as
before. Coverage and mutants passed on the RTL of place-22 and on that of
place-23. The four-state reset check (``reset_xcheck.py``) passed on both.

Still open: the placement target of -45 ps is not met, and place-23 is not
placed. The gate enable of slice 0 waits on its OR tree, which the flow
leaves near the dispatch when it moves the launch flop under the clock pin.
The AXI valids still wait on the synchronizer's test-mode mux (-188.5 ps at
place-22). The fill offer's round trip from the dispatch through the fetch
into ``fill_data`` and the merge's direct select remain.
