Runs
====

One row per run that decided something. Setup is at SS, hold the worse of SS
and FF, both in ps, from the flow's own timing at that stage. Utilization is
standard cells with taps plus macros over the core.

==============  ==================  =======  ==========  =======  ==========  ======  ===========  ==================================
level, run      stage reached       WNS      TNS         hold     overflow    DRC     utilization  record
==============  ==================  =======  ==========  =======  ==========  ======  ===========  ==================================
slice place-1   global placement    -13.5    -122.9      n/a      n/a         n/a     56%          slice_placement.rst
slice place-2   global placement    -7.2     -9.3        -9.9     n/a         n/a     56.12%       slice_placement.rst
slice place-5   global placement    +26.4    0           -9.5     n/a         n/a     55.89%       slice_placement.rst
slice cts-3     clock tree          +6.0     0           +9.7     n/a         n/a     58.86%       rseq_slice/cts_sram_clocks.rst
slice grt-1     global route        n/a      n/a         n/a      about 110   n/a     58.86%       rseq_slice/grt_tag_sram_congestion.rst
slice cts-4     clock tree          +5.1     0           +5.8     n/a         n/a     57.60%       rseq_slice/cts_tree_area.rst
slice grt-2     global route        +7.2     0           +6.0     0           n/a     57.67%       rseq_slice/grt_tag_sram_congestion.rst
slice drt-1     detailed route      n/a      n/a         n/a      0           20,529  57.67%       rseq_slice/drt_first_route.rst
top place-1     global placement    -2959.0  -7456712.9  -2207.6  n/a         n/a     74.5%        (first top placement)
top place-2     detailed placement  -755.9   -5604375.5  -0.8     46,551      n/a     74.5%        (second top placement)
top place-3     detailed placement  -816     -6.0e6      -9.9     46,606      n/a     74.5%        (third top placement)
top place-4     detailed placement  -2450.0  -6.91e6     -1101.9  47,670      n/a     74.5%        rseq_top/top_spine_timing.rst
top place-4g    global-route est.   -2450.0  -6.9e6      -1101.9  1,219       n/a     74.5%        rseq_top/grt_m7_over_slices.rst
top place-5     detailed placement  -2287.5  -6.27e6     -1103.1  56,748      n/a     74.6%        rseq_top/top_spine_timing.rst
top place-6     detailed placement  -1114.3  -5.96e6     -7.9     41,802      n/a     74.7%        rseq_top/top_spine_timing.rst
top place-7     detailed placement  -973.3   -5.60e6     -6.8     46,554      n/a     74.6%        rseq_top/top_spine_timing.rst
top place-8     detailed placement  -807.5   -6.14e6     +2.2     3,825       n/a     n/a          rseq_top/top_spine_timing.rst (RTL not kept)
top place-9     detailed placement  n/a      n/a         n/a      900         n/a     74.5%        rseq_top/place_spine_macros.rst
top place-10    detailed placement  -836.1   -6.3e6      -35.5    602         n/a     74.5%        rseq_top/place_spine_macros.rst
top place-11    detailed placement  -817.3   -6.1e6      -35.2    561         n/a     74.5%        rseq_top/place_spine_macros.rst
top place-14    detailed placement  -826.5   -5.32e6     -35.7    8           n/a     74.7%        rseq_top/top_spine_timing.rst
top place-15    detailed placement  -425.0   n/a         -34.8    5           n/a     74.7%        rseq_top/place-15.rst
top place-21    detailed placement  -498.8   -5.51e6     -5.3     n/a         n/a     n/a          rseq_top/top_spine_timing.rst (functional TNS -32.1 ns)
top place-22    detailed placement  -452.8   -5.29e6     -7.4     7           n/a     74.8%        rseq_top/top_spine_timing.rst (RTL not kept)
top cts-4       clock tree, hold    -542.4   -3.49e5     +9.9     n/a         n/a     n/a          rseq_top/cts-4.rst
top grt-4       global route, 15    n/a      n/a         n/a      212         n/a     n/a          rseq_top/grt-4.rst (stopped)
top grt-5       global route, 5     n/a      n/a         n/a      6           n/a     n/a          rseq_top/grt_channel_mouth.rst (M4 and M5 at 0, scratch)
top grt-6       global route        -689.1   -6.64e5     -61.1    0           n/a     n/a          rseq_top/grt_channel_mouth.rst (M4 and M5 at 0)
top place-20    detailed placement  -5266.7  -3.35e7     -36.9    n/a         n/a     76.1%        rseq_top/place_spine_regions.rst (DPL-0033)
top cts-1       clock tree          -909.4   -2.6e6      -0.3     n/a         n/a     n/a          rseq_top/cts_first_tree.rst
top grt-1       global route, 10    n/a      n/a         n/a      3,388       n/a     n/a          rseq_top/grt_m7_over_slices.rst
top grt-2       global route, 5     n/a      n/a         n/a      9,862       n/a     n/a          rseq_top/grt_m7_over_slices.rst
top cts-2       clock tree, hold    n/a      n/a         -162.8   n/a         n/a     n/a          rseq_top/cts_slice_trunks.rst (stopped)
top cts-3       clock tree, hold    n/a      n/a         -65.3    n/a         n/a     n/a          rseq_top/cts_slice_trunks.rst (stopped)
top grt-3       global route, 22    n/a      n/a         n/a      300         n/a     n/a          rseq_top/cts_slice_trunks.rst (stopped)
top place-24    detailed placement  -316.8   n/a         -26.0    5           n/a     n/a          rseq_top/first_route.rst (functional TNS -22.1 ns)
top cts-5       clock tree, hold    -310.5   -1.43e5     +9.9     n/a         n/a     n/a          rseq_top/first_route.rst
top grt-7       global route, 5     -399.2   -5.99e5     -13.5    30          n/a     n/a          rseq_top/first_route.rst (congestion allowed)
top drt-4       detailed route, 1   n/a      n/a         n/a      30          87,543  n/a          rseq_top/first_route.rst
top place-25    placement, repair   -187.9   -3.1e3      -55.0    n/a         n/a     75.0%        rseq_top/place_repair.rst (functional)
top place-26    placement, repair   -151.6   -2.14e4     -54.4    n/a         n/a     75.0%        rseq_top/place_repair.rst (functional, RTL not kept)
top place-27    placement, repair   -67.4    -5.5e3      -55.3    n/a         n/a     75.0%        rseq_top/place_repair.rst (functional)
top cts-6       clock tree, repair  -110.6   -1.21e4     +10.0    n/a         n/a     n/a          rseq_top/route_current_outline.rst
top grt-8       global route, 5     -202.3   -2.61e5     -41.9    40          n/a     n/a          rseq_top/route_current_outline.rst (congestion allowed)
top drt-5       final, 1 pass       -356.3   -6.68e5     -82.1    40          75,546  76%          rseq_top/route_current_outline.rst
top place-28    placement, repair   -152.0   -8.2e3      -51.1    n/a         n/a     75.0%        rseq_top/place_launch_ports.rst (functional)
top place-29    placement, repair   -75.3    -2.4e3      -51.1    n/a         n/a     75.0%        rseq_top/place_launch_ports.rst (functional)
top place-33a   placement, repair   -63.6    -1.27e4     -10.1    n/a         n/a     n/a          rseq_top/place-33.rst (functional, placed slice views)
top place-33    placement, repair   -77.5    -1.30e4     -10.9    n/a         n/a     n/a          rseq_top/place-33.rst (functional, slice drt-16 views)
top place-34    placement, repair   -75.1    -7.8e3      -6.9     n/a         n/a     n/a          rseq_top/place-37.rst (functional, slice drt-17 views)
top place-35    placement, repair   -223.3   -5.6e3      -5.8     n/a         n/a     n/a          rseq_top/place-37.rst (functional, slice drt-17 views)
top place-36    placement, repair   -242.3   -6.9e3      -7.5     n/a         n/a     n/a          rseq_top/place-37.rst (functional, slice drt-18 views)
top place-37a   placement, repair   +0.1     0           -6.6     n/a         n/a     n/a          rseq_top/place-37.rst (functional, placed slice views)
top place-37    placement, repair   0.0      0           -8.5     n/a         n/a     75.3%        rseq_top/place-37.rst (functional, slice drt-18 views)
top place-38    placement, repair   -476.8   -4.86e5     -5.3     98          n/a     n/a          rseq_top/floorplan_demand.rst (55 um spine, regions)
top place-39    placement, repair   -219.5   -2.61e5     -4.6     54          n/a     n/a          rseq_top/floorplan_demand.rst (58 um spine, regions)
top place-40    placement, repair   -1.9     -3.8        n/a      0           n/a     n/a          rseq_top/floorplan_demand.rst (59 um spine, committed flow)
top place-41a   placement, repair   -3.9     -23.6       n/a      n/a         n/a     n/a          rtl_freeze.rst (45 um, root gate, first version)
top cts-7       tree, stopped       -1013.1  -4.05e4     n/a      n/a         n/a     n/a          rtl_freeze.rst (root gate's enable, first version)
top place-41    placement, repair   -210.0   -1.37e4     n/a      n/a         n/a     n/a          rtl_freeze.rst (45 um, root gate)
top cts-8       tree, no repair     -777.1   n/a         n/a      n/a         n/a     n/a          rtl_freeze.rst (root gate's enable)
top place-42    placement, repair   -1.0     -2.0        n/a      n/a         n/a     n/a          rseq_top/cts_root_gate.rst (functional, slice drt-20 views)
top cts-9       tree, no repair     -1558.1  -1.23e5     +6.2     n/a         n/a     n/a          rseq_top/cts_root_gate.rst (root gate split, probe)
top place-43    placement, repair   +0.1     0           n/a      n/a         n/a     n/a          rseq_top/cts_root_gate.rst (functional, slice drt-21 views)
top cts-10      tree, no repair     -1674.7  -8.41e4     -35.1    n/a         n/a     n/a          rseq_top/cts_root_gate.rst (reset through spine_busy, probe)
top cts-11      tree, repair        -113.9   -4.31e3     +10.0    n/a         n/a     n/a          rseq_top/cts_root_gate.rst
top cts-12      tree, no repair     -1674.7  -9.05e4     -71.0    n/a         n/a     n/a          rseq_top/cts_root_gate.rst (leaves fed again, not kept)
top grt-9       global route, hold  -142.8   -1.95e4     -7.5     0           n/a     n/a          rseq_top/cts_root_gate.rst (on cts-11)
top place-44    placement, repair   -2.7     -9.6        n/a      n/a         n/a     n/a          rseq_top/cts_root_gate.rst (functional, slice drt-22 views)
top cts-13      tree, repair        -118.2   -9.71e3     +10.0    n/a         n/a     n/a          rseq_top/cts_root_gate.rst (functional worst -88.9)
top grt-10      global route, hold  -165.6   -3.38e4     +10.0    0           n/a     n/a          rseq_top/cts_root_gate.rst (on cts-13)
top cts-14      tree, repair        -118.0   -5.10e3     +10.0    n/a         n/a     n/a          rseq_top/cts_root_gate.rst (long wires buffered, functional worst -75.5)
top cts-15      tree, repair        -79.3    -3.17e3     +10.0    n/a         n/a     n/a          rseq_top/cts_lockup.rst (lockup latches on slice clocks, probe -74.7)
top grt-11      global route, hold  -111.1   -1.38e4     +10.0    0           n/a     n/a          rseq_top/cts_lockup.rst (on cts-15)
top cts-16      tree, repair        -79.6    -7.92e3     +10.0    n/a         n/a     n/a          rseq_top/cts_lockup.rst (latches after slice 3 too, probe -61.2, not routed)
top drt-6       final, 2 passes     -156.9   -5.91e4     -30.5    0           26,606  70%          rseq_top/route_drt6.rst (on cts-15 and grt-11; sign-off FAIL, 20 passed)
top place-45    placement, repair   -6.5     -161.3      n/a      n/a         n/a     n/a          rseq_top/route_drt7.rst (functional, new RTL, slice drt-22 views)
top cts-17      tree, repair        -95.8    -2.29e3     +9.8     n/a         n/a     n/a          rseq_top/route_drt7.rst (previous build of place-45, not routed)
top grt-12      global route, both  -147.4   -6.42e3     -14.3    24          n/a     n/a          rseq_top/route_drt7.rst (on cts-17, new capacities; its route was cut off)
top cts-18      tree, repair        -96.3    -3.24e3     +9.8     n/a         n/a     n/a          rseq_top/route_drt7.rst (far clock sinks buffered)
top grt-13      global route, both  -161.0   -1.02e4     -21.0    22          n/a     n/a          rseq_top/route_drt7.rst (on cts-18, new capacities)
top drt-7       final, 1 pass       -234.0   -7.57e4     -34.4    22          76,437  70%          rseq_top/route_drt7.rst (on cts-18 and grt-13)
slice cts-12    tree, stopped       -109.8   -5.45e3     n/a      n/a         n/a     n/a          design_faults.rst (mended RTL, first build)
slice cts-13    clock tree          +5.1     0           +5.9     n/a         n/a     n/a          design_faults.rst (mended RTL, drain select after the insert)
slice grt-12    global route        -37.1    -2.53e3     n/a      n/a         n/a     n/a          design_faults.rst (repair stopped at the session's end)
slice cts-14    SRAM clocks again   n/a      n/a         n/a      n/a         n/a     n/a          design_faults.rst (clock_route.tcl on cts-13's tree)
slice grt-13    global route, both  -85.3    n/a         -25.8    0           n/a     n/a          design_faults.rst (hold buffers on setup paths)
slice drt-23    final, ECO          -7.7     n/a         -21.3    0           13      60%          design_faults.rst (sign-off -32.9 and -21.3)
top place-46    placement, repair   0.0      0           n/a      n/a         n/a     69.2%        design_faults.rst (functional, mended RTL, slice cts-13 views)
top cts-19      tree, repair        -220.3   -4.88e3     -126.5   n/a         n/a     n/a          design_faults.rst (root gate enables; shift hold)
top grt-14      global route, both  -255.5   -1.71e4     +7.6     42          n/a     n/a          design_faults.rst (routed as drt-8)
slice drt-24a   2nd ECO, trial      -34.7    -1.22e3     -16.1    0           0       n/a          rseq_slice/close_eco.rst (extracted, not taken further)
slice drt-24b   2nd ECO, trial      -48.0    -1.63e3     -54.9    0           2       n/a          rseq_slice/close_eco.rst (extracted, not taken further)
slice drt-24c   2nd ECO, trial      -53.5    -2.50e3     +4.1     0           6       n/a          rseq_slice/close_eco.rst (setup and hold only, not taken further)
top drt-8       final, 1 pass       -359.9   -8.13e4     -42.7    42          69,502  70%          design_faults.rst (IR, flat timing, power ratios)
slice cts-15    clock tree, port    n/a      n/a         n/a      n/a         n/a     n/a          design_faults.rst (SRAM feeds in the rounds, 111.8 ps clock slew; not routed)
slice cts-16    clock tree, port    n/a      n/a         n/a      n/a         n/a     n/a          design_faults.rst (port registers -25.0 to +20.8 ps, slew 66.3 ps)
slice grt-14    global route, both  -67.4    n/a         -64.7    0           n/a     n/a          design_faults.rst
slice drt-25    final, ECO          -49.6    n/a         -52.7    0           3       60%          design_faults.rst (sign-off --only: -53.0 and -52.7, port skew passes)
top place-47    placement, repair   +0.2     n/a         n/a      n/a         n/a     n/a          design_faults.rst (gate's wake mended)
top cts-20      tree, repair        -153.1   -3.10e4     +10.0    n/a         n/a     n/a          design_faults.rst (far buffers and reset feeds)
top grt-15      global route        -190.2   -3.07e4     n/a      32          n/a     n/a          design_faults.rst (setup repair's end; hold repair not finished when recorded)
slice cts-17    clock tree, port    +4.9     0           +6.0     n/a         n/a     57%          design_faults.rst (registered reset of the response fields, far clock pins on own buffers; trial route 33 over)
slice grt-15    global route        n/a      n/a         n/a      86          n/a     n/a          design_faults.rst (stopped in the incremental reroute after repair)
top place-48    placement, repair   -10.4    n/a         n/a      n/a         n/a     69%          design_faults.rst (register-file grid, slice drt-25 views)
top cts-21      tree, repair        -123.7   -2.99e3     +8.6     n/a         n/a     n/a          design_faults.rst
top grt-16      global route        -188.0   -5.99e4     -31.0    30          n/a     n/a          design_faults.rst (register-file grid; not detailed-routed)
slice cts-18    clock tree, port    +4.9     0           +6.0     0           n/a     57%          design_faults.rst (cts-17 built again; trial route with M6 whole)
slice grt-16    global route, both  +15.4    0           +12.8    0           n/a     n/a          design_faults.rst (incremental routes of 5 rounds)
slice drt-26    final, ECO          -6.0     -14.2       +5.4     0           7       59%          design_faults.rst (whole sign-off PASS: +13.3 and +5.4)
top place-49    placement, repair   -3.7     -8.3        n/a      n/a         n/a     n/a          design_faults.rst (functional, slice cts-18 views)
top cts-22      tree, repair        -125.9   -2.13e3     +10.0    n/a         n/a     n/a          design_faults.rst (slice cts-18 views)
top grt-17      global route        -219.1   -8.73e4     -101.1   36          n/a     n/a          design_faults.rst (before repair; stopped in setup repair)
top place-50    placement, repair   -0.2     -0.2        n/a      n/a         n/a     n/a          design_faults.rst (functional, slice drt-26 views)
top cts-23      tree, repair        -68.2    -2.59e3     +10.0    n/a         n/a     n/a          design_faults.rst (slice drt-26 views)
top grt-18      global route, both  -199.1   -2.84e4     -11.3    28          n/a     n/a          design_faults.rst (slice drt-26 views; not detailed-routed)
top drt-9       final, sign-off     -284.2   -1.10e5     -17.1    28          84,973  69.96%       design_faults.rst (grt-18 built again on 4 threads, one pass; sign-off OPEN, 24 passed)
top drt-10      ECO reroute         n/a      n/a         n/a      28          24,566  n/a          design_faults.rst (drt-9's pass rerouted, stopped in its third pass, no database)
top drt-11      final, no sign-off  -268.7   -9.01e4     -17.7    28          24,566  n/a          design_faults.rst (the committed ECO on drt-9's pass; not signed off)
top place-51    placement, repair   -44.1    -1.31e4     n/a      0           n/a     n/a          design_faults.rst (69 um spine, density 0.25; not routed)
top cts-24      tree, repair        -301.4   -2.01e5     +9.8     n/a         n/a     n/a          design_faults.rst (place-51; port registers 283.2 ps from the mean)
top place-52    placement, repair   -8.3     -8.8        n/a      10          n/a     n/a          design_faults.rst (69 um spine, density 0.35; not routed)
top cts-25      tree, repair        -211.4   -1.08e5     +9.9     n/a         n/a     n/a          design_faults.rst (place-52; port registers 196.7 ps from the mean)
top grt-19      global route        -228.9   -1.99e5     -87.3    86          n/a     n/a          design_faults.rst (cts-25, before its repairs; stopped in the setup repair)
==============  ==================  =======  ==========  =======  ==========  ======  ===========  ==================================

For place-15, place-21, place-22 and place-24 to place-29 the WNS column
gives the worst functional path (for place-25 to place-27 with the
functional TNS over the worst 2,346 endpoints, after the setup repair that
placement now runs, and against the slice's views after its clock
tree), and for place-21 and place-22 the TNS column is that of every path,
scan enable included.

The bench's figures (hit throughput, latency, full-load rate) and the choice
of 40 miss entries are in miss_entries.rst. The slice's own table is
rseq_slice/runs.rst. The top's placements are recorded only by the flow's
place report (``3_6_place_report.log``). The third is the committed
configuration: placement density 0.45 instead of 0.60, M5 straps at 2.7 um
instead of 5.4 and M8/M9 straps 2.0 um wide instead of 1.6, which more than
halved the IR estimate in the spine (7.6% to 3.7% on VDD) at the cost of
60 ps of setup. Its global route still overflowed (46,606 in total), almost
all of it AXI nets over the slices: the router sees M7 over a slice as
blocked although the slice's abstract leaves M7 open between its straps.
The worst setup paths start at unregistered AXI inputs (``axi_bvalid``,
``axi_arready``) and run about 400 um into the register counters and the
fetch unit's read count, then come the merge's result path (-662 ps) and the
dispatch's park path (-615 ps), each about 20 logic levels. The cut between slices 1 and 2 carried 759 nets on 1,220 M2
tracks, 725 on 981 M4 tracks and 466 on 736 M6 tracks. The top's timing and
congestion remain open.

Place-4 to place-7 moved the long paths of the spine RTL into registers of
their own (rseq_top/top_spine_timing.rst). Place-4 and place-5 were timed
with slice views that still carried the slice's unbuffered placement clock,
so their worst paths are at the slice pins. From place-6 on the worst
endpoints are the scan flops' SE pins, which the flow times at the core
clock. Their global-route estimates still ran with M7 closed over the
slices.

Place-4g repeats place-4 with the same RTL, settings and slice views, whose
clocks then ran through the slice's unbuilt tree (1.1 ns of hold into the
slices at FF). Its overflow is the five-round estimate with the
global-route layers of ``grt_pre.tcl``, which leave M7 open over the
slices. Run cts-1 repaired hold only and was timed with views of the slice
after its own tree. Run grt-1 is the stock 30-round global route on cts-1's
tree before hold repair, stopped after ten rounds, and grt-2 the flow's
global route step on cts-1 after hold repair, stopped after five. Neither
reached zero overflow, so detailed routing was not started.

Places 9 to 11 moved the spine's register files on the committed RTL of
place-4 (rseq_top/place_spine_macros.rst): the early-header buffer flush
with the south edge with no rows above it, and the victim buffer in two
back-to-back pairs further east. Place-9 stopped in detailed placement, and
its overflow is the estimate on that database. They were timed with views
of the slice after its tree, so their slack is not comparable with place-4
to place-8.

``rseq_top_place.png`` is place-40 as a placement-density map (``make
top-image``, ``flow/rseq_top/layout_image.tcl``): the four slices in a row
over the 59 um spine, the early-header buffer's register files low at the
west end of the logic, the logic densest under slices 1 and 2, and the
victim buffer's four files one at a time east of the middle.
