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
