Top: rebuilt from the netlist with the crossing fix, far clock sinks buffered, and routed with new global-route capacities (drt-7)
==================================================================================================================================

drt-7 is the top's second route on the 59 um spine. It differs from drt-6
(route_drt6.rst) in four ways, each aimed at one of drt-6's sign-off
failures:

- RTL: the AXI read port's handshake count takes ``ar_valid_q``, not the
  reset-gated ``axi_arvalid`` (crossings; the record of RTL changes,
  "Closure round: the reset at the AXI read port");
- the whole top is rebuilt from its netlist on the slice's final abstract
  (macros);
- the tree step lifts test_mode's case for the design repair, so its net is
  buffered (electrical), and clock sinks far from their driver get a buffer
  of their own (clocks, ``flow/rseq_top/clock_far_sinks.tcl``);
- the global route gives part of M2 to M5's tracks up around the spine's
  hotspot and repairs setup on its own wires ahead of hold (routing and
  slack, ``flow/rseq_top/grt_pre.tcl``, ``flow/rseq_top/global_route.tcl``).

Everything below was built in one session from an empty build folder with
``make slice-final slice-views`` (8 threads) and ``make top-cts
top-route top-final TOP_CORES=8 TOP_DRT_CORES=14``.

The slice, built again
----------------------

The slice's flow ran from synthesis to its views in 63 minutes on 8
threads. Its whole sign-off run (``signoff run signoff/rseq_slice.toml -j
6``) ended ``SIGNOFF PASS rseq_slice: 29 passed`` with setup +1.0 ps and
hold +4.2 ps, 37,004 synthesized cells and 6,051.7 um2 of cells: the same
figures as drt-22, so the build repeats drt-22 at the pinned thread count.

Placement (place-45)
--------------------

Synthesis of the new RTL and placement on the slice's views (8 threads)::

    [INFO FLW-0941] Before placement repair: setup WNS -230.6 ps, TNS -102592.4 ps
    [INFO FLW-0942] After placement repair: setup WNS -6.5 ps, TNS -161.3 ps, 4 cells added

place-45 repeats the placement of the previous build of this netlist at
the same figures.

A grid with half the M5 straps, judged at placement
---------------------------------------------------

drt-6's violations lay mostly on M2 to M4 in the densest stretch of the
spine, 4,259 of the 14,585 there touching VDD or VSS. Under each pair of
M5 straps (pitch 1.35 um since place-39) stand via stacks from the M2 rails
to M5 at every row, which take M3 and M4 tracks. A trial on place-45's
database built the grid again with the M5 pitch at 2.7 um (scratch scripts,
not committed), then ran the committed global-route settings (five rounds)
and the placement IR estimate (``scripts/ir_estimate.tcl``) on both grids::

    grid          M3 resource  M4 resource  M5 resource  overflow  IR VDD   IR VSS
    pitch 1.35    1,702,318    1,714,863    1,539,187    4         0.50%    1.16%
    pitch 2.7     1,840,459    1,758,947    1,769,876    4         0.80%    1.16%

Half the straps give the global route 8% more M3 and 2.6% more M4, and do
not move its overflow; the estimate's VDD drop rises by 1.9 mV. drt-6's
sign-off read the top's VDD at 1.653% against its 1.8% share, so the same
rise would take VDD over it. The grid was therefore kept as it is for this
route, and no detailed route was run on the sparser grid.

Clock tree (cts-18)
-------------------

cts-18 is the committed tree step on place-45, with one change from the
tree of the previous build (cts-17): the far-sink step. On cts-17 a probe
at SS with placement's wire estimate had found 83 clock pins over 60 ps,
which the slew step could not help because their drivers were already the
strongest masters. After the slew step, the far-sink step found 25 nets
whose worst sink was over the 45 ps target and moved 86 sinks onto 25
buffers, among them 16 flops of ``clknet_1_0_0_core_clk_regs`` (188.9 ps),
28 of ``clknet_3_1_0__46189_`` (126.5 ps) and the unit gate behind the root
gate's copy ``top_clk_14`` (186.0 ps). The step took 41 minutes on 8
threads in all (2,407 s in the step's own script)::

                          cts-17        cts-18
    setup, SS             -95.8 ps      -96.3 ps
    TNS                   -2.29 ns      -3.24 ns
    hold                  +9.8 ps       +9.8 ps
    port registers over   27 of 733     7 of 733 (worst 75.2 ps)
      45.5 ps from mean
    clock sink pins over  83 (probe)    4 of 11,226 (worst 77.3 ps)
      60 ps at SS

The slew figure is the step's own reading at SS with placement's estimate;
sign-off reads TT with extracted parasitics.

Global route (grt-13)
---------------------

The committed global-route step on cts-18, 8 threads, 78 minutes in all
(the setup repair 2,092 s of it)::

                               grt-12 (cts-17)     grt-13 (cts-18)
    overflow after 5 rounds    24                  22 (M4 10, M6 8, M2 3, M7 1)
    before repair              -232.2 / -76.5 ps   -217.5 / -81.2 ps
    after setup repair         -147.4 ps           -161.0 ps, TNS -5.88 ns
    after hold repair          -147.4 / -14.3 ps   -161.0 / -21.0 ps
    TNS at the end             -6.42 ns            -10.18 ns

The worst setup endpoint stays the write data of the victim register file
``u_victims.g_low[1]``. The hold repair, with every placed cell locked,
stopped at -21.5 ps on ``u_merge.miss_request_entry[15]`` (its report
counts 14 buffers for its last pass); a probe with placement's estimate
timed that endpoint's hold path from ``u_slice2`` at SS only, and the path
was not read further.

Detailed route (drt-7)
----------------------

One pass (``TOP_DRT_END_ITERATION=0``) on 14 threads, alone on the
machine::

    pass 0   43 min 18 s   76,437 violations   peak 33.7 GB
    Total wire length = 1138745 um.
    Total number of vias = 1118170.

drt-6's first pass on cts-15 and grt-11 ended at 74,688, so the new
capacities did not lower the first pass. The router's report lists at most
10,000 markers of a type; of the 50,431 it lists, 24,897 lie at x 390 to
470 um (M2 7,607, M3 5,994, M4 5,976, M5 1,951), 11,670 touch VDD or VSS,
and 1,532 lie outside x 240 to 640 um (a scratch count over the
router's report ``5_route_drc_drt.rpt``, not committed). By 40 um column::

    x (um)   240   280    320    360    400     440    480    520    560    600    640
    count    708  2,007  4,262  7,087  13,668  9,647  4,347  2,940  2,185  2,048  536

The picture (``runs/rseq_top_route.png``) shows where: the spine's cells
gather between slices 1 and 3, densest around the gap between slices 1
and 2, while the spine's two ends hold little but the register files. We
read this as the violations following the cells rather than the
capacities: the placement gathers the centre's units on the centre line,
so the next change belongs there (spread the centre's units along the spine, or
cap the density at the centre), not in the global route's settings.

The flow's final report (SPEF per corner) reads setup -234.0 ps at SS
(``u_victims.g_low[1]`` write data), TNS -75.67 ns, and hold -34.4 ps on a
scan hop into ``u_merge.tag_q[28]/SI``, TNS -6.05 ns: worse than drt-6
(-156.9 ps, -30.5 ps); the router's detours around the hotspot, which
lengthen the centre's wires, are the likely cause, not traced path by
path. Stage times: placement 16 minutes, tree 44,
global route 78, detailed route 46, fill and final report 17.

Flat timing
-----------

``make check-flat_timing CHECK_THREADS=2`` on drt-7's and drt-22's final
netlists with their SPEF (FAIL)::

    func  SS  setup -234.0 ps (TNS -78.3 ns)   hold -34.4 ps
    func  FF  setup    0.0 ps                  hold -57.0 ps (TNS -9.24 ns)
    shift SS  setup +5,018.8 ps                hold +13.0 ps
    shift FF  setup +5,085.4 ps                hold -15.4 ps

drt-6 with drt-22 read -169.2 ps, -3.2 ps, -30.5 ps and -27.9 ps for the
functional setup, the functional hold at SS and at FF, and the shift hold
at FF.

Sign-off run on drt-7
---------------------

``signoff run signoff/rseq_top.toml --only
lock,size,placement,structure,design,grid,parasitics,corners,power,exceptions,constrained,sdc,levels,goals,slack,clocks,electrical,crossings,macros,ir,routing,drc,lvs
-j 13 --out build/signoff/rseq_top_full`` on drt-7, with the slice read
through the views and GDS of this build. With ``--only`` the run is no
sign-off; ``rtl``, ``equiv``, ``gatesim``, ``bench``, ``coverage``,
``mutants`` and ``record`` were left out to fit the session. The bench, coverage and mutants passed
on this RTL (the record of RTL changes, closure round at the AXI read
port); ``rtl``, ``equiv`` and ``gatesim`` were not run on drt-7.

It ran from 00:23 to 01:13 (2,992 s, the routing check the last to
end). Verdict::

    SIGNOFF FAIL rseq_top (not signed off): 14 passed; failed: placement, routing, ir, drc,
    lvs, slack, clocks, electrical, goals; not run: bench, coverage, mutants, gatesim,
    equiv, rtl, frozen, antenna, rebuilt, faults, record

``goals`` ended in an error, not a pass: the run measured no bench figure
because the bench was left out.

===========  ==============================================================
check        result on drt-7
===========  ==============================================================
crossings    PASS (drt-6: core_rst_n into ``u_fetch.fetch_started``)
macros       PASS, 19 of 19 (drt-6: an older slice abstract)
electrical   FAIL, 1 of 13: slew over 320 ps on 842 pins at SS (worst
             ``u_merge.status_q[5]/SI``, 637.1 ps), 321 at TT and 301 at
             FF; two outputs over their capacitance (``_58162_/Y`` 27.6
             fF against 23.04). test_mode's net is no longer among them.
             The slews sit on data nets of fanout 17 to 43 whose drivers
             are placement's repeaters (BUFx5 on ``net21728`` with 39
             loads, 31 pins over, and six more nets of 25 loads): no step
             after placement repairs slew on the global route's or the
             router's wires.
slack        FAIL, 27 of 36: setup -234.0 ps at SS
             (``u_merge.evict_low_q[1]`` into ``u_victims.g_low[1]`` write
             data, 2,030 endpoints, 83.5 ns in all), AXI output
             ``axi_araddr[25]`` -13.6 ps, setup at TT -10.5 ps (an AXI
             input); hold -34.4 ps at SS and -53.7 ps at FF on the scan
             hop ``u_merge.tag_q[58]`` to ``u_merge.tag_q[28]/SI`` (446
             endpoints at FF)
placement    FAIL, 3 of 4: 100 cells more than 30 um from a tap, worst
             ``u_fetch.read_data[1]`` at (446.5, 58.3), 37.4 um, in the
             spine's top rows under the gap between slices 1 and 2
lvs          FAIL, 6 of 7: 1,708 shorts, VDD to VSS among them (the
             router's violations)
ir           FAIL, 1 of 2: VSS 1.868% (13.1 mV) at the victim register
             file ``u_victims.g_low[0]``, as on drt-6; VDD passes
routing      FAIL, 3 of 45 items pass (the router's 76,437 violations)
drc          FAIL, 3 of 26 rules pass: 5,517 M4 bends, 4,086 vertical
             and 2,911 horizontal M4 spacings among them; the places named
             lie at x 414 to 488 um, y 14 to 48 um, around the gap between
             slices 1 and 2
clocks       FAIL, 11 of 16: clock-pin slew 154.5 ps at TT on
             ``u_dispatch.lookup_psn[88]/CLK``, 37 of 10,868 pins over 60
             ps (drt-6: 177.9 ps, 112 pins); port skew 109.4 ps at SS,
             346 of 732 port registers more than 45.5 ps from the mean
             (drt-6: 95.0 ps, 27), worst
             ``u_ingress.header_write_handle[55]`` at 654.6 ps against a
             mean of 763.9 ps
===========  ==============================================================

Passed besides: lock, size, structure, design, grid, power, parasitics,
corners, constrained, sdc, exceptions and levels.

``make check-ir_drop`` on this run and the slice's: VDD 0.427% + 1.653% =
2.081%, VSS 0.531% + 1.868% = 2.399% against the unit's 2.4% (PASS), while
the top alone stays over its 1.8% share on VSS.

The tree's own reading at placement's estimate (cts-18) had 7 port
registers over and a mean of 681.3 ps at SS; the routed mean is 82.6 ps
later. The far-sink buffers lowered the slew count from drt-6's as
intended, while the port skew grew: the registers' mean moved later on the
routed wires than the port registers did. Where the routed clock wires
lost that time (detours around the centre's hotspot are one candidate) was
not traced.

Power on drt-7
--------------

``make check-power_ratios CHECK_THREADS=4`` (both routed netlists with
their SPEF, the bench's activity, TT)::

    full:    standard cells 44.566 mW (clock 16.887), macros 113.685 mW
    idle:    standard cells  3.707 mW (clock  2.238), macros   3.738 mW
    quarter: standard cells 18.578 mW (clock  9.589), macros  88.751 mW
    idle_power_pct rseq_top 8.32
    quarter_power_pct rseq_top 41.69

Against drt-6 (7.35% and 40.84%), the clock network draws 0.28 mW more at
idle and 0.41 mW more at quarter load. Which of this round's changes adds
it (the far-sink buffers, the setup repair on the global route's wires, or
the longer routed wires) was not traced. Idle meets its 15%; quarter load
misses the specification's 40% (FAIL).
