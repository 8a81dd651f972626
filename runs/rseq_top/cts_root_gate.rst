Top: the spine's root gate on the clock tree, port registers and clock slew
===========================================================================

Runs place-42 to place-44, cts-9 to cts-14, grt-9 and grt-10 of the top, on the 59 um
floorplan with this round's RTL (the spine's root gate ``u_top_gate``).
place-42 and cts-9 used the slice's drt-20 views, place-43 and the tree runs
after it the slice's drt-21 views, place-44, cts-13 and grt-10 the signed-off
slice's drt-22 views (the build that the top goes on from). Figures are the flow's own (SS, placement
wire estimate) unless a probe is named.

The gate's enable on one gate
-----------------------------

On cts-8 (the committed 45 um floorplan) the gate's enable missed setup by
777 ps: the tree builder hangs a clock gate high in the tree and builds the
spine's whole tree below it, so the gate's clock pin came 142 ps after the
port while the flops whose OR forms its enable were clocked at about 736 ps.
A gate's enable has a cycle from flops only where the gate stands about as
deep in the tree as those flops.

The gate split by place (``cts_pre.tcl``)
-----------------------------------------

Before the tree is built, the gate is copied once for each 40 um of the
spine's width (``ROOT_GATE_SPAN``), every copy on the gate's enable, clock
and test enable, and each load of the gated clock moves to the copy of its
stretch: 354 flops and 262 of the units' own clock gates, in 17 copies on
place-42. A clock edge passes a copy exactly when it passed the one gate.
The register files that the gate fed may hang on any copy's tree
(``domain_nets`` in ``cts_post.tcl``), and a check at the end of the tree
step stops the flow if any register file or fed port register left its
clock domain (it passed on cts-10 and cts-11).

cts-9 (place-42, no timing repair, drt-20 views) put the copies' clock pins
at about 585 ps against the flops' mean of 670 ps, where the one gate had
been at 142 ps. The enable still missed by 1,558 ps (probe on the tree's
database): an ``INVx1`` drove all 17 copies along 800 um (148 fF, 1.7 ns of
slew, left unbuffered because the run had no repair), and the reset came
to the enable through the spine's reset tree (the synchronizer's flop, then
an ``AO21``, inverters, buffers and four more gates, 700 ps in all).

The reset therefore no longer enters the gate's enable straight from the
synchronizer; it arrives through ``spine_busy``, which the reset sets (record
of RTL changes). On cts-10 (place-43, no repair) the worst copy's enable
still read -1,675 ps without repair, now through a single ``AOI21x1`` with
761 ps of slew into a 76-load buffer and the same unbuffered ``INVx1``; on
cts-11, the same tree with the setup repair, the repair brought the
enable from -1,677 ps to -229 ps within 30 moves and then off the list of
worst endpoints.

Port registers
--------------

drt-5 left 234 of 739 port registers up to 106.3 ps from the mean (limit
45.5 ps). The tree step now gives each port register more than
``PORT_SKEW_TARGET`` (30 ps at SS) from the mean a feed: the outliers of one
leaf within 20 um share a buffer that joins the net of their own clock
domain whose arrival brings them nearest the mean, within ``FEED_REACH``
(100 um) of them, in two rounds. On cts-9 a feed that joined a net 300 um
away gave its pins 277 ps of slew, hence the reach.

On cts-9 the feeds ran before the clock-slew step, whose stronger cells
moved the arrivals below them: the step had left 10 registers more than
30 ps out, a probe afterwards found 140 more than 45.5 ps out (worst
84.6 ps). With the slew step first (cts-10), the step found one register
out and mended it, while a probe on the written database still found 122
more than 45.5 ps out (worst 53.5 ps, ``u_victims.axi_wdata[35]``, 53.5 ps
early at its early and late midpoint and 10.5 ps early at its late
arrival; the step reads the same midpoint, as a probe on that database
confirmed, so the register moved after the step). The step now runs again
after the setup repair and ahead of the hold repair, and the flow logs the
port registers as the tree step leaves them (FLW-0981). On cts-12 (below)
the second run of the step found none more than 30 ps out, and after the
hold repair 11 lay up to 60.8 ps out (``u_victims.axi_wdata[117]`` to
``[127]``, on one leaf). Locking the placed cells through the hold
repair's legalization did not change that (a trial on place-43 with the
lock and the tree builder's ``-balance_levels``, no repair, not kept: the same
180.6 ps spread of the flops and the same 122 registers out). The cause was the step itself: it looked the timer's
register names up in the database, where a bus bit's brackets are not
escaped, and 795 of the 830 port registers were not found and went
unmeasured (a probe on that database). The step now finds them through the
timer and stops the flow on a name it cannot find.

On cts-13 (place-44, drt-22 views, with the setup repair) the step measured
all 830: 717 lay more than 30 ps from the mean, 215 after the first round of
feeds (53 of them on a feed already) and 211 after the rounds after the
setup repair, no nearer net being in reach for the rest. After the repairs
67 of the 733 that sign-off's measure counts lay more than 45.5 ps from the
mean, the worst 95.9 ps (against drt-5's 234 of 739, worst 106.3 ps).

Leaves to the mean (tried, not kept)
------------------------------------

cts-12 (place-43, no setup repair) added a step that fed again each leaf
whose first register lay more than 40 ps from the mean, from the net of its
domain that brought it nearest the mean within 100 um. 524 of 1,422 leaves
were so far out; after the step 361 were still more than 40 ps from the
mean (worst 127.4 ps), no nearer net being in reach. The flops' spread at SS
grew from 180.6 ps (cts-10) to 188.6 ps, hold after repair fell from -35.1
to -71.0 ps with 1,661 hold buffers against 850, and the step was taken out
again.

Global route
------------

grt-9 is the global route of cts-11 (the committed ``global_route.tcl``,
hold repair on the route's wires, four threads): no overflow on any layer,
usage M2 29.5%, M3 18.1%, M4 27.6%, M5 6.5%, M6 20.0%, M7 3.8%, 1,169 mm
of wire, 1 min 51 s for the route itself. Hold read -41.9 ps on the route's
wires (+10.0 ps at the tree) and -7.5 ps after the repair; setup read
-142.8 ps (TNS -19.5 ns), 28.9 ps worse than at the tree. The tree's flop
spread (180.6 ps at SS on cts-11) costs the setup that placement, timed
with ideal clocks, had met (+0.1 ps): the detailed route was not started on
this timing.

cts-13 and grt-10 (place-44, the signed-off slice's views)
-----------------------------------------------------------

place-44 read -2.7 ps (TNS -9.6 ps) after placement's repair. On its tree
(cts-13) the flops spread 576.2 to 780.6 ps at SS (204.4 ps), each slice's
flops within 1.8 to 12.0 ps of the top's mean, and the setup repair
(680 s) left -118.2 ps (TNS -9.7 ns), hold +10.0 ps. The worst endpoints
are shift paths (lockup latch to a slice's ``scan_in``, a half-cycle path
at the core clock, which the flow times only so that hold is repaired;
sign-off times shift at 10 ns). The worst functional path, -88.9 ps, runs
from ``u_slice0/miss_tag[9]`` (724 ps after the slice's clock pin, per its
view) through one buffer and 354 ps of unbuffered wire across about 350 um
of spine into ``u_merge.miss_request_tag[9]``, whose setup time grows to
126 ps with that slew; the capturing flop sits behind four delay stages
that the tree builder put below a root-gate copy. The next are the merge's
``direct`` and ``lane_select`` registers from the same slice outputs, a
root-gate copy's enable (-68.5 ps) and the victim register file's write
data (-61.0 ps).

grt-10: no overflow (M2 30.0%, M3 18.1%, M4 27.6%, M5 6.9%, M6 19.6%,
M7 4.1%, 1,178 mm, 1 min 43 s for the route), hold -16.3 ps on the route's
wires and +10.0 ps after its repair, setup -165.6 ps (TNS -33.8 ns), 47 ps
worse than at the tree. M5 and M7 are nearly empty while the long spine
wires that miss setup run on the lower layers; the detailed route was not
started.

cts-14 is cts-13's tree step again with repeaters on wires over 100 um
(``repair_design -max_wire_length``, 481 buffers in 470 nets) ahead of the
setup repair, and no buffer removal in that repair (cts-13's had taken 127
buffers out). After the repairs setup read -118.0 ps, TNS -5.1 ns (-9.7 ns
on cts-13), hold +10.0 ps; the shift paths still lead, and the worst
functional endpoints (probe on its database) are a unit gate's enable
(-75.5 ps), the victim register file's write data (-65.5 ps) and the
merge's ``direct`` registers (-63.7 ps); ``u_merge.miss_request_tag[9]``
(-88.9 ps on cts-13) is off the list of the 25 worst. The port registers
came out as on cts-13 (67 of 733 over 45.5 ps, worst 95.5 ps). It was not
routed.

The power estimate on cts-13 with the routed slice (``scripts/power_ratios.py
--no-parasitics``, TT): full load 28.477 mW, idle 2.177 mW (7.64%), one
header per four cycles 12.202 mW (42.85%), clock 6.617 of it.

Clock-pin slew
--------------

drt-5 read clock-pin slew over the sign-off's 60 ps at TT on 193 pins. The
tree step now gives a tree cell, clock gates included, whose sinks see more
than 45 ps at SS (placement estimate) a stronger master, in two rounds. On
cts-10 the worst sink read 170.0 ps before the first round and 160.4 ps
before the second, on a leaf of 19 pins whose wire, not its driver, makes
the slew; upsizing does not mend that. The slice mends such leaves on a
trial global route by splitting them (its clock route step); the top has
no such step yet.

Test controls
-------------

test_mode, under case analysis in the flow's constraints, got no port buffer
and read 19.3 ns of slew at SS after placement's resize (place-42). The
placement repair now puts a buffer after each test-control port that drives
more than one load, so that repair_design rebuffers the net behind it
(place-43: test_mode's 347 loads).
