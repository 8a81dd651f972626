Slice sign-off on the first routed database
===========================================

The slice's first routed database (drt-7, two router passes, 2,823
violations left, no ECO; see drt_second_route.rst) went through the flow's
final stage, its GDS and its four views (abstract, slow, typical and fast,
one session each). The sign-off command then ran the groups that judge a
layout, with the function groups left out because CI runs them on every
commit::

    signoff run signoff/rseq_slice.toml --only lock,size,structure,crossings,layout,decks,timing -j 8

This is not the full run that the sign-off requires, so its verdict can only
be PARTIAL or FAIL.

What it found
-------------

=============  ===========================================================
check          result
=============  ===========================================================
placement      pass (4 of 4)
grid           pass (7 of 7)
macros         pass (7 of 7)
size           pass (2 of 2)
structure      pass (6 of 6)
crossings      pass (2 of 2)
parasitics     pass (3 of 3)
electrical     pass (13 of 13)
corners        pass (11 of 11)
antenna        N/A, the kit has no antenna rules
lvs            fail, 130 shorts
slack          fail, 31 of 36
clocks         error, the root gate's offset matches no register
sdc            fail, 18 of 20: the ``gate_en`` budget
routing        fail, 4 of 31 rule groups clean
drc            fail, 56 violations on M4, M5, V4 and V5
ir             fail, VDD 0.80% and VSS 0.70% (at most 0.6%)
power          pass (3 of 3), 42.3 mW
exceptions     pass (3 of 3)
constrained    pass (19 of 19)
=============  ===========================================================

The run ended ``SIGNOFF FAIL rseq_slice (not signed off): 13 passed;
failed: routing, ir, drc, lvs, slack, clocks, sdc``. It took 18 minutes on
8 threads, the deck and the IR run being the longest.

The shorts come from the route's unfinished passes (the router's own report
lists 303 shorts on M2 to M5 and their vias after the second pass), for
example::

    fail shorts: 130 shorts: VDD to _00293_ to _01462_ to _02178_, VSS to _01469_ to _01477_ to _03775_, _02948_ to tag5[4], _05349_ to _06715_, _05350_ to _34520_ and 125 more

Setup fails in the functional mode only on paths from ``scan_en``, which
that mode leaves free::

    fail setup/func/SS: -0.14864 ns (at least 0), scan_en to u_misses.miss_tag1[29]$_DFFE_PP_/SE; 773 of 21565 endpoints miss, by 26.73 ns in all
    fail hold/func/FF: -0.002648 ns (at least 0), u_contexts.u_buffer.entry_context[962]$_DFFE_PP_/QN to u_contexts.g_sram[1].u_context.u_ram/wd_in[66]; 1 of 21565 endpoints miss, by 0.002648 ns in all

The flow keeps ``scan_en`` and ``test_mode`` free on purpose, so that
repair also closes the shift paths, but the sign-off's functional mode
should hold ``scan_en`` and ``test_mode`` at 0 by case analysis, as the
shift mode holds them at 1. Its list of SDC files needs a file of its own
with those two lines. The one hold miss is the one that the flow's final
report also shows (-2.65 ps), and the ECO's hold repair is meant for it.

The deck finds 56 violations, spacing on M4, M5, V4 and V5 and six bends
on M4, most of them in the crowded middle of the core where the router had not
finished (x 95 to 145 um). The IR run puts the worst drop at a clock delay
buffer in the middle of the core::

    fail drop/VDD: 0.80186 % (at most 0.6), 5.61 mV at delaybuf_28_core_clk (97.47, 36.45)
    fail drop/VSS: 0.699 % (at most 0.6), 4.89 mV at delaybuf_28_core_clk (97.47, 36.72)

The power check passes with 42.3 mW at full load, of which 35.1 mW is the
five SRAMs' figure from their typical-only Liberty and 7.1 mW the standard
cells (2.3 mW of it the clock network).

The clock check stopped on our configuration::

    error run: [[timing.offset]] u_root_gate.u_icg matches no register

The root gate's budget entry names the clock gate's instance, which the
check does not take as a register. The same entry should move the start of
``gate_en``'s budget to the gate's clock pin, and without it the sdc check
measures the port against the mean clock arrival of the registers and
fails::

    fail input_delay/func: gate_en: [-0.3385, -0.08853] ns against the mean clock arrival at SS (min at most 0, max at least 0.25)

Not run in that first run: the function groups (bench, coverage, mutants
and the netlist simulations) and the project groups.

Constraints after the first run
-------------------------------

The functional mode now reads ``constraints/rseq_slice_func.sdc`` after the
main file, with ``scan_en`` and ``test_mode`` held at 0. The offset entry is
gone: the sign-off takes no clock gate as a register clocked apart, so both
modes' sign-off constraints count ``gate_en``'s 250 ps from the mean clock
arrival, like every other port, which leaves the root gate less setup time
than the flow gave it. A timing-group run on the same database then passed
sdc, clocks, constrained and exceptions, and slack kept only the SRAM pins'
misses::

    fail setup/func/SS: -0.0088 ns (at least 0), set8[0]$_DFFE_PP_/QN to u_contexts.g_sram[0].u_context.u_ram/wd_in[19]; 4 of 14540 endpoints miss, by 0.01883 ns in all
    fail hold/func/FF: -0.002648 ns (at least 0), u_contexts.u_buffer.entry_context[962]$_DFFE_PP_/QN to u_contexts.g_sram[1].u_context.u_ram/wd_in[66]; 1 of 14540 endpoints miss, by 0.002648 ns in all

Whole run on drt-7
------------------

With those constraints the whole run (``signoff run signoff/rseq_slice.toml
-j 3``, 65 minutes beside both levels' detailed routes) ended SIGNOFF FAIL
with 21 checks passing: design, bench, coverage (100% of lines and
branches), mutants (90% and 90%), size, equiv, rtl, structure, crossings,
placement, macros, grid, power (42.3 mW), corners, parasitics, clocks
(latency 343 ps, skew 102 ps, port skew 36 ps, clock slew 56 ps), electrical,
sdc, constrained, exceptions and lock. Failed:

==========  ===============================================================
check       finding
==========  ===============================================================
gatesim     0 of 24: the top RTL's park-queue assertion fired in the first
            cycle from seed 3 and from all ones (see below)
routing     27 rule groups, 2,194 router markers, from the two-pass route
drc         56 (M4, M5, V4 and V5 spacing, six M4 bends)
lvs         130 shorts, from the unfinished route
ir          VDD 0.80%, VSS 0.70% against 0.6%
slack       setup -8.8 ps at SS (4 endpoints), hold -2.6 ps at FF (1)
record      no row in ``runs/signoff.csv`` yet
==========  ===============================================================

The gate-level runs simulate the top's RTL around the slice's netlist. The
reset synchronizer is two plain flops, so for two clock edges after the
port reset falls the top's logic runs from the flops' start values, and the
assertions, which checked whenever the synchronized reset was high, fired on
that state (``gather_fifo.sv:73`` at time 0). The assertions now wait until
the synchronized reset has been seen low (``check_enable``); with that gating
written inline, a run of the design and gatesim checks on the same
netlists passed 24 of 24.

The IR peak sits at the end of a standard-cell row against the tag SRAM's
halo (x 97.96 um, where the rows stop 1.08 um short of the SRAM at
99.09 um). The nearest VDD strap that reaches the rails is the M5 strap at
x 93.3 um; the next one (98.7 um) lies over the halo, past the rails' ends.
That row end holds an 8x clock delay buffer of the tree and a 2x buffer
beside it, so the last 4.6 um of M1 and M2 rail feed them from one side.
Of 119,526 VDD points, 21 exceed 0.6%, all in that spot. A strap pair at
each row end beside the SRAMs, or keeping large clock buffers off those row
ends, would take it; both change the floorplan or the tree, so neither is in
the routed database.
