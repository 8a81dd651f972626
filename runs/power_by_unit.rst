Power at one header per four cycles, by unit
============================================

The power estimate of the placed top (place-7) with the slice at global
route (grt-4) gives 47.30% of full load for one header per four cycles,
against the specification's 40% (``scripts/power_ratios.py``, TT, no
parasitics, standard cells only). To see where the extra power sits, we
reran the estimate's own OpenSTA sessions for the full-load and quarter-load
windows with ``report_power -instances`` over every top-level instance, and
again over the cells of ``u_slice0``, and summed the cells by the unit that
their names carry. This was done by hand on the estimate's work files and
is not a committed script.

Standard cells of the top and of one slice, in mW:

========================  ==========  ============  =======
unit                      full load   quarter load  ratio
========================  ==========  ============  =======
top, cells of no unit     3.170       1.164         36.7%
``u_merge``               0.850       0.503         59.2%
``u_dispatch``            0.774       0.566         73.0%
``u_inflight``            0.559       0.185         33.0%
``u_fetch``               0.234       0.163         69.9%
``u_ingress``             0.233       0.064         27.4%
slice, cells of no unit   3.369       1.391         41.3%
``u_contexts``            1.188       0.655         55.1%
``u_misses``              0.948       0.515         54.3%
``u_window``              0.206       0.053         25.5%
``u_tags``                0.081       0.023         29.0%
========================  ==========  ============  =======

The four slices hold about four fifths of the standard-cell power. Inside a
slice, the cells of no unit (the clock tree, the port registers and the
pipeline around the units) and the two flop arrays, the context store's
write-combining buffer and the miss table, keep 41% to 55% of their
full-load power at a quarter of the headers. The hit pipeline's own units
(``u_window``, ``u_tags``) scale as the load does. In the top the dispatch,
merge and fetch keep 59% to 73%, but they are small.

So the ratio is set in the slice, and most of it by gating that does not
follow the headers: the arrays' clock gates and the slice's clock tree.
Which enables stay on at quarter load was not traced, and the slice's RTL
was frozen for its route, so nothing was changed. The register files and
SRAMs are not part of the ratio. Their models draw nearly the same power in
both windows.

Routed netlists (top drt-5, slices drt-12)
------------------------------------------

``make check-power_ratios`` on the routed netlists of the top (drt-5) and
the slice (drt-12), each with its extracted SPEF (the slice's read once per
instance), activity from the bench's own windows simulated on those
netlists with Verilator, TT corner. The build took 10 minutes, the six
simulations and three power sessions about 8 more (4 threads)::

    full: 4545 ns window, standard cells 49.629 mW (sequential 15.699, combinational 15.326, clock 18.625), macros 114.832 mW
    idle: 3636 ns window, standard cells 6.033 mW (sequential 1.429, combinational 0.626, clock 3.987), macros 57.005 mW
    quarter: 3636 ns window, standard cells 22.912 mW (sequential 7.504, combinational 4.636, clock 10.798), macros 89.410 mW
    idle_power_pct rseq_top 12.16
    quarter_power_pct rseq_top 46.17
    check power_ratios: FAIL

Idle power meets its 15% (12.16%); one header per four cycles does not meet
its 40% (46.17%). The clock network alone is 10.8 of the 22.9 mW at quarter
load, 58% of its full-load figure, against 30% for the combinational cells,
which suggests clock gates that stay open in most cycles at a quarter of the
header rate; how long each gate is open was not measured, and this run did
not split the figures by unit.

Clock gates by open share (place-37 top, drt-18 slice)
------------------------------------------------------

To find which enables keep the clock running at a quarter of the headers,
we ran ``scripts/gate_activity.py`` on the placed top (place-37, netlist
written from its placed database, no parasitics and no clock tree yet) with
the routed slice (drt-18, its SPEF read into each of the four instances), TT
corner. The script reuses the bench windows of ``make check-power_ratios``
(tests workload, quarter and idle, simulated on these netlists with
Verilator) and reads the activity into OpenSTA. For every clock gate it
counts the gated clock pulses per core cycle (the open share) and the clock
power behind it. That is the gate cell, the buffers and net below it down to
the next gates, and the clock pins of the flops right behind it. A flop's
clock-pin power is its internal power with its data pins and output held
still, so only the Liberty's clock-pin tables remain. The four slices' copies
of a gate are summed and their open shares averaged. The run took 11 minutes
on 3 threads, most of it the simulator build.

Because the top has no tree and no wires yet, these figures are estimates,
and the ratios below are not the specification's measure.

========  ==========  ===========  ===============  ==========
window    cells (mW)  clock group  flop clock pins  of full
========  ==========  ===========  ===============  ==========
full      40.71       12.84        12.60
quarter   17.33       6.29         6.47             42.6%
idle      2.03        0.13         1.21             5.0%
========  ==========  ===========  ===============  ==========

The twenty gates with the most clock power at quarter load, with the slice
gates summed over the four slices and their open shares averaged. The flop
count is per slice.

.. list-table::
   :header-rows: 1
   :widths: 24 7 16 18 35

   * - Gate
     - Flops
     - Open (%), full / quarter / idle
     - Clock (mW), full / quarter / idle
     - Registers behind it, and what opens it
   * - slice root gate (x4)
     - 1445
     - 97.2 / 53.3 / 0
     - 17.38 / 9.58 / 0.00
     - pseudo-LRU bits (768), miss-entry state, flags and way, picks and bypass; ``gate_en || busy || !core_rst_n``
   * - slice stage 5 (x4)
     - 268
     - 29.4 / 7.6 / 0
     - 0.82 / 0.21 / 0
     - tag word, miss match, cycle-5 fields; ``valid4``
   * - slice stage 7, ``u_window`` (x4)
     - 260
     - 29.4 / 7.6 / 0
     - 0.77 / 0.20 / 0
     - context select and cycle-7 fields; ``valid6``
   * - slice write-combining entry 0 (x4)
     - 140
     - 26.4 / 6.9 / 0
     - 0.51 / 0.13 / 0
     - entry context, set and way; ``write_entry[0]``
   * - slice ``context9`` (x4)
     - 128
     - 26.7 / 6.9 / 0
     - 0.45 / 0.12 / 0
     - stage-9 context; ``produce8``
   * - slice ``context8`` (x4)
     - 128
     - 26.7 / 6.9 / 0
     - 0.39 / 0.10 / 0
     - stage-8 context; ``result7 || fill7``
   * - slice stage 6 (x4)
     - 93
     - 29.4 / 7.7 / 0
     - 0.38 / 0.10 / 0
     - cycle-6 fields; ``valid5``
   * - slice stage 4 (x4)
     - 84
     - 29.4 / 7.6 / 0
     - 0.36 / 0.10 / 0
     - cycle-4 fields; ``valid3``
   * - slice port registers (x4)
     - 92
     - 29.4 / 7.6 / 0
     - 0.33 / 0.09 / 0
     - lookup fields; ``lookup_valid``
   * - slice response data (x4)
     - 64
     - 27.9 / 7.6 / 0
     - 0.20 / 0.06 / 0
     - ``resp_data``; ``load_data``
   * - top ``u_ingress``
     - 133
     - 97.4 / 25.0 / 0
     - 0.21 / 0.06 / 0.00
     - header fields; ``alloc_take``
   * - top ``u_merge`` output
     - 129
     - 97.2 / 25.0 / 0
     - 0.21 / 0.05 / 0.00
     - ``res_out_data``; ``out_move``
   * - top ``u_inflight.busy``
     - 24
     - 100 / 53.1 / 0
     - 0.04 / 0.02 / 0.00
     - entry flags; take or release
   * - top ``u_merge`` slice 2
     - 153
     - 30.6 / 8.6 / 0
     - 0.08 / 0.02 / 0.00
     - response registers; ``resp_valid[2]``
   * - top ``u_merge`` slice 3
     - 153
     - 31.4 / 8.6 / 0
     - 0.08 / 0.02 / 0.00
     - response registers; ``resp_valid[3]``
   * - top ``u_merge`` slice 0
     - 153
     - 32.5 / 8.3 / 0
     - 0.08 / 0.02 / 0.00
     - response registers; ``resp_valid[0]``
   * - top ``u_merge`` slice 1
     - 153
     - 30.3 / 7.7 / 0
     - 0.08 / 0.02 / 0.00
     - response registers; ``resp_valid[1]``
   * - top ``u_inflight`` entry 1
     - 64
     - 13.0 / 15.5 / 0
     - 0.01 / 0.02 / 0.00
     - body; any of the entry's four writes
   * - top ``u_inflight`` entry 2
     - 64
     - 13.0 / 15.3 / 0
     - 0.01 / 0.02 / 0.00
     - body; as entry 1
   * - top ``u_inflight`` entry 3
     - 64
     - 13.0 / 15.2 / 0
     - 0.01 / 0.02 / 0.00
     - body; as entry 1

The slice root gates carry 71% of the clock power at quarter load (9.6 of
13.4 mW, counting gates, clock buffers and flop clock pins). That is 5.2 mW
in the 170 buffers below each of them and 4.3 mW in the clock pins of the
1445 flops of each slice that have no gate of their own. A root gate is open
53% of the quarter window. That is what the pipeline asks for, because each
operation keeps the slice busy for about seven cycles (stages 3 to 8 and the
response) and a slice sees one header every 16 cycles. The flops right
behind it need far less. The 768 replacement bits and about 590 bits of
miss-entry state, picks and bypass change in less than 1% of the cycles at
either load, but they are clocked whenever the slice is open. Every stage
gate below the root opens with its valid (7.6% at quarter load) and follows
the load.

At idle every slice root gate and every top gate stays closed. What is left
is the top: 859 flops on ``core_clk`` with no gate (1.21 mW, the same at
every load) and the ``core_clk`` net itself, which drives about 1150 clock
pins straight from the port (0.70 mW from its pin load, which OpenSTA does
not count because no cell drives it). Of the ungated flops, 733 sit in
registers of 4 to 9 bits (such as the ``u_result_order`` entries,
``next_id`` and the dispatch list pointers). They are below the 8 flops that
synthesis needs before it infers a gate, or their reset stands outside their
enable.

Estimated savings, from this run's figures (mW, summed over the slices,
clock power only):

=====================================================  ============  ============
change                                                 full load     quarter load
=====================================================  ============  ============
LRU bits behind a gate on ``clear_busy || touch6``     4.5           3.0
miss entries gated by their own events (at most 2%)    2.8           1.5
miss picks, bypass and output registers gated          up to 1.4     up to 0.9
top flops in registers of 4 to 9 bits gated            up to 0.8     up to 0.9
=====================================================  ============  ============

The first two alone take the estimate on these netlists from 42.6% to about
38% at quarter load. Both ratios share the full-load denominator, so the
idle ratio rises as full load falls. The top gating above also lowers idle
power by up to 1.0 mW. Smaller over-wide enables exist (the stage 6 and 7
victim, slot and link fields, the merge's per-slice tag, set, slot and link
registers, ``u_inflight.replayed``), but each is below 0.15 mW at full load.

Not measured: the top's clock tree and its delay stages, which are built at
clock tree synthesis, and the top's wires. For scale, the routed top of drt-5
with the drt-12 slices showed a clock group about 3.9 mW higher at idle and
4.5 mW higher at quarter load than this run, but that difference also holds
the changes from drt-12 to drt-18. The ratios on the final routed netlists
must be taken again with ``make check-power_ratios``.

What followed: the first three slice items and the top's small registers
were changed (the record of RTL changes after freeze, closure round), and
the top's spine was given a root gate for idle. On the same kind of
estimate, with the slice after its clock tree, quarter load went from
44.78% to 36.74% of full load; the ratios on routed netlists are still to
be taken.

With the top's tree (place-41 and cts-8)
----------------------------------------

``scripts/power_ratios.py --no-parasitics`` on the top after its clock tree
with the spine's root gate (cts-8: the committed 45 um floorplan, this
round's RTL, the tree built without timing repair) and the routed slice of
this round (drt-19), both without parasitics, TT::

    full: 4545 ns window, standard cells 27.794 mW (sequential 9.391, combinational 7.888, clock 10.530)
    idle: 3636 ns window, standard cells 2.027 mW (sequential 0.242, combinational 0.442, clock 1.343)
    quarter: 3636 ns window, standard cells 11.559 mW (sequential 3.189, combinational 2.388, clock 6.002)
    idle_power_pct rseq_top 7.29
    quarter_power_pct rseq_top 41.59

The root gate leaves 1.34 mW of clock power at idle, and idle is 7.29% of
full load. At a quarter of the headers the estimate is 41.59%, still over
the 40%, and the clock network is 6.0 of its 11.6 mW. The root gate's enable
does not meet timing on this tree (record of RTL changes), so this run is an
estimate of the power only. Wires are left out at both levels, so the routed
ratios will differ.

With the signed-off slice and the split root gate (cts-13 and drt-22)
---------------------------------------------------------------------

The same estimate on the top after its tree and setup repair on the 59 um
floorplan (cts-13, the root gate copied along the spine) with the slice that
signs off (drt-22), both without parasitics, TT::

    full: 4545 ns window, standard cells 28.477 mW (sequential 9.360, combinational 7.904, clock 11.227)
    idle: 3636 ns window, standard cells 2.177 mW (sequential 0.240, combinational 0.496, clock 1.440)
    quarter: 3636 ns window, standard cells 12.202 mW (sequential 3.184, combinational 2.423, clock 6.617)
    idle_power_pct rseq_top 7.64
    quarter_power_pct rseq_top 42.85

The same estimate on cts-11 (the same flow on the drt-21 views) gave 8.37%
and 43.46%. Against cts-8 (41.59%), full load rose by 0.7 mW and quarter
load by 0.6 mW, nearly all of it in the clock group (10.530 to 11.227 mW
and 6.002 to 6.617 mW); cts-8 had no timing repair, and the rise was not
traced to cells. The quarter-load ratio stays over the
40%; the routed ratios are still to be taken.
