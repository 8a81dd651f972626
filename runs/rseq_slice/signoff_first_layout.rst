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

The entry has to name the gate in the form that the check expects; this was
not looked into further.

Not run: the function groups (bench, coverage, mutants and the netlist
simulations) and the project groups, so there is no full sign-off report
of the slice yet.
