Slice runs
==========

Figures are at SS for setup and the worse of SS and FF for hold, in ps, from
the flow's own parasitics at each stage (placement estimate, then global
route). Utilization is standard cells with taps plus the SRAMs over the
212.81 x 106.38 um core.

=======  =======================  =====  =====  =====  =========  ==========  ===========  ===========================
run      stage reached            WNS    TNS    hold   overflow   DRC         utilization  record
=======  =======================  =====  =====  =====  =========  ==========  ===========  ===========================
place    global placement         +26.4  0      -9.5   n/a        n/a         55.89%       (placement flow)
cts-1    clock tree (error)       n/a    n/a    n/a    n/a        n/a         n/a          cts_sram_clocks.rst
cts-2    clock tree (error)       n/a    n/a    n/a    n/a        n/a         n/a          cts_sram_clocks.rst
cts-3    clock tree               +6.0   0      +9.7   n/a        n/a         58.86%       cts_sram_clocks.rst
grt-1    global route, stopped    n/a    n/a    n/a    about 110  n/a         58.86%       grt_tag_sram_congestion.rst
cts-4    clock tree               +5.1   0      +5.8   n/a        n/a         57.60%       cts_tree_area.rst
grt-2    global route             +7.2   0      +6.0   0          n/a         57.67%       grt_tag_sram_congestion.rst
drt-1    detailed route, pass 1   n/a    n/a    n/a    0          20,529      57.67%       drt_first_route.rst
place-6  global placement         -55.3  -3241  -3.4   n/a        n/a         n/a          place_scan_density.rst
cts-5    clock tree               +5.0   0      +6.1   n/a        n/a         n/a          place_scan_density.rst
grt-3    global route (error)     n/a    n/a    n/a    28         n/a         n/a          place_scan_density.rst
place-7  global placement         +33.7  0      -10.0  n/a        n/a         55.93%       place_scan_density.rst
cts-6    clock tree               +7.7   0      +6.0   n/a        n/a         n/a          place_scan_density.rst
grt-4    global route             +5.0   0      +6.0   0          n/a         57.24%       place_scan_density.rst
drt-2    detailed route           n/a    n/a    n/a    0          see record  57.24%       drt_second_route.rst
place-8  global placement         n/a    n/a    n/a    n/a        n/a         n/a          drt_second_route.rst
cts-7    clock tree               +4.9   0      +6.0   n/a        n/a         n/a          drt_second_route.rst
grt-5    global route             +5.2   0      +6.0   0          n/a         57.19%       drt_second_route.rst
drt-3    detailed route, stopped  n/a    n/a    n/a    0          n/a         57.19%       drt_second_route.rst
drt-4    detailed route, stopped  n/a    n/a    n/a    0          43          57.24%       drt_second_route.rst
drt-5    detailed route, stopped  n/a    n/a    n/a    0          n/a         57.24%       drt_second_route.rst
drt-7    final, 2 route passes    -8.8   -17.0  -2.65  0          2,823       57.24%       drt_second_route.rst
drt-8    final, 5 passes, ECO     +7.1   0      +3.0   0          70          57.24%       drt_second_route.rst
place-9  global placement         +7.1   0      -9.9   n/a        n/a         54.87%       drt_corner_room.rst
cts-8    clock tree               +6.9   0      +6.0   n/a        n/a         n/a          drt_corner_room.rst
grt-6    global route             +5.1   0      +6.0   0          n/a         n/a          drt_corner_room.rst
drt-9    final, 5 passes, ECO     +5.3   0      +3.0   0          0           56.07%       drt_corner_room.rst
cts-9    clock tree               +5.1   0      +0.5   n/a        n/a         n/a          drt_corner_room.rst
grt-7    global route             +5.5   0      +6.0   0          n/a         n/a          drt_corner_room.rst
drt-10   final, 5 passes, ECO     +5.3   0      +3.0   0          13          56%          drt_corner_room.rst
cts-10   clock tree               +4.9   0      -2.1   n/a        n/a         n/a          clock_balance.rst
grt-8    global route             +5.2   0      +6.0   0          n/a         n/a          clock_balance.rst
drt-11   final, 5 passes, ECO     +5.0   0      +3.3   0          1           n/a          clock_balance.rst
grt-9    global route             +5.2   0      +6.0   0          n/a         n/a          clock_balance.rst
drt-12   final, 5 passes, ECO     +5.0   0      +3.3   0          1           56.13%       clock_balance.rst
cts-11   clock tree, mended       n/a    n/a    n/a    n/a        n/a         n/a          clock_route.rst
grt-10   global route             +5.1   0      +6.1   0          n/a         n/a          clock_route.rst
drt-13   final, 5 passes, ECO     -28.3  -54.8  +4.7   0          0           56.19%       clock_route.rst
grt-11   global route             +15.0  0      +14.0  0          n/a         n/a          clock_route.rst
drt-14   ECO, stopped             n/a    n/a    n/a    0          8           n/a          clock_route.rst
drt-16   final, whole flow, ECO   -1.6   -3.1   +5.7   0          2           n/a          runs.rst (below)
drt-17   final, whole flow, ECO   -1.6   -3.1   +5.7   0          2           n/a          runs.rst (below)
drt-18   ECO again, swaps to 12   +3.9   0      +5.7   0          2           n/a          runs.rst (below)
drt-19   final, whole flow, ECO   -5.9   -5.9   n/a    0          0           n/a          runs.rst (below)
drt-20   final, whole flow, ECO   -4.9   -4.9   +7.6   0          3           n/a          runs.rst (below)
drt-21   final, whole flow, ECO   +12.6  0      +3.6   0          0           n/a          runs.rst (below)
drt-22   final, from the tree     +1.0   0      +4.2   0          0           n/a          runs.rst (below)
=======  =======================  =====  =====  =====  =========  ==========  ===========  ===========================

From place-9 on the core is 215.03 x 107.73 um, sized for the routed
slice (drt_corner_room.rst), and drt-9's utilization is that of its final
database with fill cells left out. The WNS of place and place-6 is the worst path of all. For place-7 it is the
worst functional path, because its worst path of all (-57.4 ps) runs from
``scan_en``, which is held in every sign-off mode and is not buffered before
repair. place-8 had no place report.

drt-16 is the whole flow from synthesis on a new machine, with the tree's
leaf buffers moved to their sinks (``CLOCK_ROUTE_LEAF_REACH`` 15 um), global
route's repair margins at 15 ps setup and 14 ps hold, and the ECO's reroute
run again with the nets of pins that had no access point ripped up (one
stop, on ``u_misses.entry_tag[1053]``'s scan enable). The router's report
keeps 2 M3 spacing violations to VSS; its figures are the whole sign-off
run's (``signoff run --record``): 25 checks passed, routing, DRC, LVS,
clocks and IR among them, setup -1.6 ps at SS on 2 of 14,540 endpoints
(``core_rst_n`` to ``u_misses.replay_pick[29]``), hold +5.7 ps at FF. The
flow took 63 minutes on 8 threads, synthesis 14 of them.

drt-17 is the same flow run again from synthesis on another machine: the
whole sign-off run gave the same setup (-1.593 ps on the same 2 endpoints)
and hold (+5.694 ps), and the router's report the same 2 violations. The
ECO's threshold swaps, chosen on the flow's own extraction, had left that
path at +5.2 ps there, 6.8 ps above the sign-off's reading, so drt-18 runs
the ECO stage again from drt-17's routed database with the swaps taken to a
12 ps setup margin (430 swaps in six rounds against 231; the flow's worst
setup is then +5.5 ps, at an SRAM's input, which no swap on the path moves
further). drt-18's whole sign-off run (``signoff run --record``): setup
+3.9 ps at SS, hold +5.7 ps at FF, slack passes, and its row in
``runs/signoff.csv``. The router's report keeps its 2 M3 spacing violations
to VSS; the sign-off's routing and DRC checks pass.

drt-19 and drt-20 are the whole flow from synthesis on this round's RTL
(the pseudo-LRU and miss-table gates, record of RTL changes), on the outline
fixed at freeze (core 215.03 x 107.73 um). Their WNS and TNS are the whole
sign-off runs' (``signoff run --record``). drt-19's first build stopped in
the clock route when a leaf split in the first round was split again in the
second (fixed in ``clock_route.tcl``). Its sign-off failed slack (setup
-5.9 ps, ``core_rst_n`` into the enable of the miss picks' gate) and clocks
(port skew 61.7 ps at SS against 45.5 ps: the first flop of a scan chain,
``u_contexts.lru_left[126]``, behind the new pseudo-LRU gate, was a port
register through ``scan_in`` and sat 60.2 ps ahead of the mean on the trial
global route, and the clock route's step that takes out delay stages stops
when the earliest register lies as far ahead as the latest lies behind).
drt-20 takes the miss table's gate enables from a reset one cycle late. Its
clock route read -41.9 to +39.5 ps about the mean, and its sign-off passes
27 checks, clocks among them, and fails slack on one endpoint: setup
-4.9 ps at SS from ``core_rst_n`` into the enable of the gate of the
response's park fields (``!active || resp_park7`` in ``rseq_slice``), where
the flow's own report read +0.9 ps. The router's report keeps 3
violations; the sign-off's routing and DRC checks pass.

drt-21 takes the response fields' gate enables from a late reset as well
(record of RTL changes). Its first build stopped in the routed ECO: the
slew repair's three buffers left five nets without wires, which the reroute
did not count, so nothing was routed again (``drt_eco.tcl`` now counts them).
Its sign-off (``signoff run --record``) passes 27 checks, slack among them
(setup +12.6 ps at SS, hold +3.6 ps), and fails clocks: port skew 60.0 ps
at SS and 50.5 ps at TT against 45.5 ps, the latest port register
``u_misses.miss_tag[28]``, 78 of 773 over at SS. The clock route had read
-51.0 to +67.3 ps about the mean, taken one delay stage out above that
register (-50.5 to +45.1 ps) and then stopped, the earliest lying further
ahead than the latest behind. The router's report is clean.

drt-22 is drt-21's placement built again from the clock tree, with the
clock route's port-register step taking early registers (a buffer of their
own) and late ones (a delay stage out) in turn to within 25 ps, and the
abstract's obstructions widened to a fixed envelope (core width, die
height). Its first trial stopped after four stages at +36.9 ps (the old
limit) and its second, with the early buffers run once before the stages,
ended at -41.9 ps; both were stopped and the step changed. The third
trial route ended at -24.2 to +22.3 ps about the mean (138 early buffers,
eight stages out). Its sign-off (``signoff run --record``) is SIGNOFF PASS,
28 checks: setup +1.0 ps at SS (``u_misses.credit_left`` into the miss
table's gate enable), hold +4.2 ps, port skew 28.7 ps at SS and 24.9 ps at
TT (limit 45.5 ps), clock-pin slew 49.9 ps at TT (limit 60 ps). The slice's
hold margin is below the 4 to 6 ps by which flat timing reads hold inside
a block worse than alone; flat timing has not been run on it. The views
that the top is built on from place-44 on are drt-22's.

