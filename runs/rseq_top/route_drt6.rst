Top: detailed route on the 59 um spine (drt-6) and its sign-off run
===================================================================

drt-6 is the first routed top on the 59 um spine: place-44 on the signed-off
slice's drt-22 views, the tree of cts-15 and the global route grt-11
(cts_lockup.rst), then two detailed-route passes, the ECO step (which has
no settings at the top), fill, the final stage and the GDS, all from
``make top-route top-final`` with ``TOP_DRT_CORES=12
TOP_DRT_END_ITERATION=1`` on the command line (the flow's defaults are 8
threads and one pass).

Detailed route
--------------

The two passes on 12 threads took 1 h 33 min (peak 37.2 GB)::

    pass 0   38 min 41 s   74,688 violations
    pass 1   52 min 23 s   26,606 violations
    Total wire length = 1072440 um.
    Total number of vias = 1042934.

drt-5 on the 45 um spine took 2 h 11 min for its one pass and left
75,546. A trial on cts-14's tree, stopped early in its second pass, ended
its first at 74,762, so the two trees route alike. After pass 1 the
router's report lists 9,630 end-of-line keep-outs, 7,216 metal spacings,
5,213 shorts, 2,338 end-of-line spacings, 1,414 cut spacings, 680
rechecks and 115 cut shorts. Where they lie was not mapped, and no
further pass was run: at about 40 to 50 minutes a pass, the passes that
would bring the count near zero did not fit in the session beside the
sign-off run.

The flow's final report (SPEF read per corner, scan_en free) reads setup
-156.9 ps, TNS -59.1 ns (drt-5: -356.3 ps, -668 ns) and hold -30.5 ps on
a scan hop. The picture (``runs/rseq_top_route.png``, drawn by
``flow/rseq_top/layout_image.tcl``) is drt-6's final database.

Sign-off run
------------

``signoff run signoff/rseq_top.toml -j 11 --record --out
build/signoff/rseq_top_drt6`` on drt-6, with the slice read through its
drt-22 views and GDS.
It ran from 12:29 to 13:22 (3,108 s, the RTL comparison the last to end).
Verdict::

    SIGNOFF FAIL rseq_top (not signed off): 20 passed; failed: crossings, macros, routing,
    ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    faults, record

Passed: lock, size, placement, structure, bench, design, coverage, equiv,
grid, parasitics, corners, gatesim, power, mutants, exceptions,
constrained, sdc, rtl, levels and goals. Against drt-5's run, gatesim,
equiv, rtl and levels now pass (the slice assertions wait for
``check_enable``, the slices' scan inputs are held in functional mode, and
the slice's own report is drt-22's SIGNOFF PASS), and crossings, which
passed on drt-5, fails.

===========  ==============================================================
check        items and main figures
===========  ==============================================================
slack        setup -156.9 ps at SS (``u_ingress.header_write`` into the
             enable of the root gate's copy ``u_top_gate.u_icg_3``; 1,577
             of 23,463 endpoints, 58.75 ns in all), AXI output setup
             -111.2 ps (``axi_arid[6]``, 16 of 438), hold -30.5 ps at FF on
             17 scan hops into ``SI`` pins, the worst from
             ``u_csr_bridge.u_request_sync.first_stage``
electrical   slew up to 30.3 ns on the test enables of clock gates, 842
             pins over at SS: test_mode's net was never repaired, because
             ``repair_design`` passes over a net under case analysis
             (cts_lockup.rst, the fix not yet run)
clocks       port-register arrivals 95.0 ps from the mean at SS, 27 of 732
             over 45.5 ps (drt-5: 106.3 ps, 234 of 739); clock-pin slew
             177.9 ps at TT, 112 of 10,868 pins over 60 ps (drt-5: 574 ps,
             193 pins)
routing      35 of 38 rule items fail, for example 4,170 end-of-line
             keep-outs on M2, 3,718 on M4 and 1,015 cut spacings on V3; the
             two router passes left 26,606 violations
drc          17 of 20 rules fail, for example 2,778 bends and 1,968
             vertical spacings on M4; the places named lie at x 400 to
             640 um, y 18 to 58 um, in the densest stretch of the spine
lvs          689 shorts, VDD to VSS among them
ir           VSS 1.868% at the victim register file ``u_victims.g_low[0]``
             (limit 1.8%); VDD passes (drt-5: 2.38% and 2.29%)
crossings    core_rst_n reaches ``u_fetch.fetch_started``
             (``axi_arvalid && axi_arready``) through ``axi_arvalid``,
             which the port's reset clears without a flop, so the check
             takes that flop as the first stage of a synchronizer; not
             read further
macros       the slice's LEF differs from the one the layout was made with:
             the top's database keeps the abstract read at its synthesis
             (04:26), whose obstructions end 0.37 um below the slice's top
             edge, and the abstract was written again at 06:14; the flow
             now restarts the top from its netlist when the abstract
             changes
===========  ==============================================================

Project checks on drt-6 with the slice's drt-22
-----------------------------------------------

``make check-flat_timing CHECK_THREADS=4`` (the whole unit flat, with both
levels' SPEF): func setup -169.2 ps at SS, TNS -54.6 ns, +0.0 ps at FF;
func hold -3.2 ps at SS and -30.5 ps at FF; shift hold +4.3 ps at SS and
-27.9 ps at FF (FAIL; drt-5 with drt-12: -356.3 ps, -99.0 ps, -82.1 ps).

``make check-ir_drop SLICE_SIGNOFF=build/signoff/rseq_slice_drt22
TOP_SIGNOFF=build/signoff/rseq_top_drt6``: VDD 0.427% + 1.653% = 2.080%,
VSS 0.531% + 1.868% = 2.399%, against the unit's 2.4% (PASS; drt-5 with
drt-13: 2.829% and 2.841%). The top alone is still over its 1.8% share on
VSS.

``make check-power_ratios CHECK_THREADS=6`` (both routed netlists with
their SPEF, the bench's activity, TT)::

    full:    standard cells 43.371 mW (clock 16.492), macros 113.685 mW
    idle:    standard cells  3.186 mW (clock  1.960), macros   3.738 mW
    quarter: standard cells 17.713 mW (clock  9.184), macros  88.751 mW
    idle_power_pct rseq_top 7.35
    quarter_power_pct rseq_top 40.84

Idle meets its 15%; one header per four cycles is 0.84 points over the
specification's 40% (FAIL; drt-5 with drt-12 on the frozen RTL: 12.16% and
46.17%). ``check-vt_share`` (slice 7.81%, top 0%), ``check-gated_flops``
(99.92% of the unit) and ``check-outline`` (channels 7.980 to 8.028 um)
pass on drt-6 with drt-22.

Not run on drt-6: more router passes, a hold ECO on the routed database
(the top's ECO step has no settings), and the hand-off views.
