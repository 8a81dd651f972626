Top: whole sign-off run on the routed top (drt-5)
=================================================

``make signoff-top SIGNOFF_CORES=7`` (``signoff run signoff/rseq_top.toml
-j 7``) on drt-5 of the top, the routed top from place-27, cts-6 and grt-8
with one detailed-route pass (route_current_outline.rst). It ran from 01:01
to 03:05 (7,392 s, DRC the last to end), beside the slice's runs. The slice
inside it was read through the slice's drt-12 views and GDS; the top's
layout was made with drt-10's views. Verdict::

    SIGNOFF FAIL rseq_top (not signed off): 17 passed; failed: gatesim, equiv, rtl, macros,
    routing, ir, drc, lvs, slack, clocks, electrical, levels, record;
    not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, placement, structure, design, crossings, grid,
parasitics, corners, coverage, bench, power, mutants, exceptions,
constrained, sdc and goals.

What failed, and why as far as read:

===========  ==============================================================
check        items and main figures
===========  ==============================================================
slack        setup -356.3 ps at SS (``u_merge.evict_low_q[0]`` into the
             victim register file's ``wdata_in``; 5,511 of 23,008
             endpoints), AXI output setup -167.2 ps at SS, hold -82.1 ps
             at FF (``u_dispatch.next_id`` into ``wait_head``), pulse width
             -184.5 ps at SS on ``u_merge.link_valid_q[2]``'s clock pin
electrical   slew up to 18.6 ns on 1,542 pins at SS (``_62377_/A``); such
             slews suggest nets left open or shorted by the one
             detailed-route pass, which was not traced
clocks       port-register arrivals 106.3 ps from the mean at SS (limit
             45.5 ps, 234 of 739 over), clock-pin slew 574.4 ps at TT
             (``u_merge.link_valid_q[2]``, 193 of 10,699 pins over)
routing      42 of 45 rule items fail, for example 11,511 end-of-line
             keep-outs on M2, 7,017 shorts on M4 and 2,463 cut spacings on
             V3; the router's one pass left 75,546 violations
drc          22 of 25 rules fail on the 288 windows the deck ran (of 1,440),
             for example 5,549 bends on M4 and 4,394 vertical spacings on
             M4
lvs          1,507 shorts (supplies among them)
ir           VDD 2.38%, VSS 2.29% at the victim register file
             ``u_victims.g_high[0]`` (limit 1.8%)
gatesim      all 24 items: from seed 3 and from all ones the runs stop in
             cycle 0 on a slice assertion (``miss_status.sv``), whose reset
             input starts high when the top's flops start at one; see the
             freeze record
equiv        24 of 1,896 slice inputs differ from the synthesized netlist:
             the slices' ``scan_in`` pins, which the stitching rewires
rtl          1,714 of 10,377 registers' next states differ from the RTL,
             with 304 RTL registers and 324 netlist registers left without
             a partner, and the same 24 slice inputs; not read further
macros       the slice's LEF differs from the one the layout was made with
             (drt-10's against drt-12's: implant and threshold
             obstructions)
levels       the slice's own report (drt-12) says FAIL
record       ``runs/signoff.csv`` has no row for the top; a run with
             ``--record`` writes one
===========  ==============================================================

The project's own IR sum (``make check-ir_drop``) on this run and the
slice's drt-12 run: VDD 0.445% + 2.384% = 2.829%, VSS 0.556% + 2.286% =
2.842%, against the unit's 2.4%: FAIL. With the slice's drt-13 run in place
of drt-12's: 2.829% and 2.841%.

Most of these follow from a top that has had one detailed-route pass on a
placement 67 ps short of its target: the routing, DRC, LVS, electrical,
slack and clock failures. The gate-level, equivalence and RTL items are
separate: the gate-level items wait for the slice assertion guard, the
equivalence item concerns only the slices' scan inputs, and the RTL item
was not read beyond its summary.
