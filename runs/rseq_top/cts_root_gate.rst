Top: the spine's root gate on the clock tree, port registers and clock slew
===========================================================================

Runs place-42, cts-9, place-43, cts-10 to cts-12 and grt-9 of the top, on the 59 um
floorplan with this round's RTL (the spine's root gate ``u_top_gate``).
place-42 and cts-9 used the slice's drt-20 views, place-43 and the tree runs
after it the slice's drt-21 views. Figures are the flow's own (SS, placement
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
``[127]``, on one leaf): the legalization after the hold repair's 1,661
buffers had moved the tree's leaves. Cells already placed are now locked
through that legalization, so that only the new buffers move; not yet run.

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
