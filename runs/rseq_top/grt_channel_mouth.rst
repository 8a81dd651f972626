Top global route at the channel mouth: cause and trial fixes
=============================================================

The global route on cts-4's tree (grt-4) overflows at x 440 to 480 um, the
mouth of the 8 um channel between slices 1 and 2. We looked at which nets
and edges carry the overflow, what the router has to offer there, and tried
nine changes, each as a five-round global route in a scratch session on a
copy of cts-4's ``4_cts.odb``. Nothing in the flow was changed.

How the runs were made
----------------------

Every run loads the platform's libraries, the tree's SDC and the flow's
global route settings (layers M2 to M8, M8 with no capacity, the layer
adjustments of the top's route settings), applies one change and runs
``global_route -congestion_iterations 6 -congestion_report_iter_step 5
-allow_congestion`` on one thread. The figures are from the report after
round 5. The router finds the same 2,157 clock nets as grt-4.

Unlike grt-4 these runs skip ``pin_access``, which takes nine and a half
minutes on this design in grt-4. Our unchanged run therefore gives 92 overflows
where grt-4 gave 189 at round 5. The hot spot is the same, so we compare
the changes with our own unchanged run only.

What the router sees at the mouth
---------------------------------

The slice abstract blocks M1 to M6 with one rectangle that leaves 1.08 um
open on the west and east sides of the slice. Over a slice, the router has
no east-west capacity at all, and M7 is the only vertical layer. Between
slices 1 and 2 the open gap on M2 to M6 is 10.2 um wide (x 439.88 to
450.07 um), the 8 um channel plus the two margins. The gcell row that
straddles the slice's bottom edge (y 47.88 to 48.45 um) keeps only the
tracks below the edge, which gives the tile at the south-west corner a
capacity of 5.

Vertical capacity is not short. The top's M7 straps (a VDD and VSS pair
1.5 um wide every 10.8 um) run the full height of slice 2 and the channel,
and the slice's own M7 supply pins take another 0.6 um a pitch. About three
quarters of the M7 tracks over slice 2 stay free, more than 900 tracks
over the 80 um of read data pins, which carry 140 nets.

The read data do not need the mouth. Of the 140 read data channel pins at
x 458 to 540 um, 126 drive an input or hold buffer in the spine's top row
(y 45.4 to 45.9 um). For 66 of the 140 the buffer lies within 2 um of the pin
in x, and only 10 buffers lie west of the slice's edge at x 449 um. The
buffers' own loads have a mean x of 484 um. Even so, a few read data nets
with a buffer right under their pin are routed west over the slice and
down the open margin, for example::

    violation type: Horizontal congestion
        srcs: net:axi_rdata[24]
        comment: capacity:0 usage:1 overflow:1
        bbox = (452.5800, 53.0100) - (453.1500, 53.5800) on Layer -

``axi_rdata[24]`` has its pin at x 471.6 um and its hold buffer at
471.7 um. Such detours are a symptom of the crowded spine below.

The spine itself is not denser at the mouth. Cell density in 20 um bins
from x 360 to 540 um is 0.42 to 0.46 throughout. The number of nets whose
pins span a vertical cut is 1,796 at x 420 um, 1,741 at 449 um and 1,827
at 470 um. Most of the overflowed tiles in the spine lie in a few columns
(x 449.7, 452.0, 473.7 and 476.5 um) with capacities of 17 to 29, one to
three nets over. They carry mostly internal nets of ``u_merge``,
``u_dispatch``, ``u_inflight`` and ``u_fetch``, with ``lookup_tag`` and
``slice_chain`` among them. The mouth is where the router's margin is
thinnest, not where demand is highest. The extra nets that push it over
come from anywhere in this crowd.

Trial changes
-------------

All figures are after round 5. "At mouth" gives the tiles and their overflow
at x 440 to 480 um, and "zero capacity" the overflowed tiles that have no
east-west capacity.

==================================================  =====  ========  =============  ==============
change                                              tiles  overflow  at mouth       zero capacity
==================================================  =====  ========  =============  ==============
none                                                80     92        69 / 81        20
read pins placed over their buffers                 108    122       98 / 112       26
M2, M4, M6 halved at x 440-484, y 40-48.17 um       2,782  4,082     2,555 / 3,530  851
slice corner margin closed (x 448.9-450.4 um)       188    263       172 / 246      90
M8 given half its tracks                            31     32        30 / 31        1
M4 to M7 adjustment 0.05                            62     70        55 / 63        6
M6 and M7 adjustment 0 (M4, M5 as in the flow)      14     16        12 / 14        1
M4 and M5 adjustment 0 (M6, M7 as in the flow)      6      6         5 / 5          2
M4 to M7 adjustment 0 (M2, M3 at 0.25)              7      10        5 / 8          3
M4 to M7 adjustment 0 and read pins over buffers    5      5         4 / 4          1
==================================================  =====  ========  =============  ==============

Read pins over their buffers. We moved the 213 read address and read data
pins, in the order of their buffers' x, to the nearest free M7 track eight
tracks apart and clear of the slices' M7 shapes and the top's full-height
M7 straps. The mean offset from the buffer was 11.6 um, and the group now
spans x 408 to 540 um, partly over slice 1. Overflow rose by a third and
stayed at the mouth.

Soft blockage at the mouth. Halving the east-west layers in the spine's top
rows under the mouth has nowhere to send the nets, and the overflow rose
forty-fold. Closing the slice's 1.08 um margin at the corner tripled it,
because that strip is one of the few east-west paths next to the channel.

M8 opened. With half of M8 available, nets can cross the slices east-west,
and the overflow fell to 32. This was a diagnostic only. Detailed routing is
held to M7, and M8 carries the grid's 2 um straps every 2.5 um.

Layer adjustment. With no adjustment on M4 to M7, 7 tiles overflowed by 10
in total. The worst tile is still at the mouth::

    comment: capacity:25 usage:28 overflow:3
    bbox = (476.5200, 43.8900) - (477.0900, 44.4600) on Layer -

The gain comes mostly from rounding. A gcell is 0.57 um high and holds about
eleven M4 tracks and eight M6 tracks, and the router rounds the adjusted
capacity of every edge down. The flow's 10% on M4 therefore costs two
tracks in eleven and its 10% on M6 one in eight. On M6, 5% costs as much
as 10%. The router's resource table shows it (flow settings first, then 0.05
on M4 to M7)::

    M4         Horizontal    1659169       1393257          16.03%
    M6         Horizontal    1173950       1030623          12.21%

    M4         Horizontal    1659169       1516357          8.61%
    M6         Horizontal    1173950       1030623          12.21%

Releasing either M4 and M5 or M6 and M7 took the overflow from 92 to 6 or
16. Moving the read pins as well, with M4 to M7 released, changed 10 to 5. The run with both went on to round 6 and ended with an overflow
of 13 in the router's final table (10 on M4, 2 on M6, 1 on M2).

Conclusion
----------

The overflow at the mouth is spine congestion at the thinnest point of the
router's east-west capacity, a 10 um gap between two slices that offer none.
The read data's descent adds a few nets there, but moving their pins made
it worse, and taking capacity away at the mouth made it much worse. The
spine runs one or two tracks short a gcell, which is about what the layer
adjustments lose to rounding on M4 and M6.

For the next placement we would keep the read pins where place-15 put them
and give global route back the tracks lost to rounding. The best tested
setting is M4 and M5 at 0 with M6 and M7 at 0.10, which left 6 overflows
after five rounds. A smaller M4 adjustment that still loses one track in
eleven (0.05, tried together with M5 to M7 at 0.05) left 70. This is only
safe if detailed routing can use those tracks at the mouth. If it cannot,
the spine under the mouth needs lower cell density (x 440 to 480 um, top
16 um of the spine), which we did not try.

What was not run
----------------

No detailed routing was run, so we do not know whether the tracks released
by a smaller adjustment on M4 to M7 can be used without violations. A
placement change at the mouth was not tried, because placement and the tree
were not rebuilt. We read only the round 5 reports and stopped the runs
after them, so the later rounds, where grt-4 oscillated, were not seen. The runs skipped pin access,
as noted above.

Result in the flow: grt-6
-------------------------

The flow's global route settings now leave M4 and M5 unadjusted (M2 and M3
at 0.25, M6 and M7 at 0.10). Run grt-6 repeated the global route step on
cts-4's database with that change alone, on 4 threads. It ended with no
overflow in 37 minutes, pin access included::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1660825        568641           34.24%             0 /  0 /  0
    M6             1030623        343712           33.35%             0 /  0 /  0
    Total          8764197       1828117           20.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1181008 um

The report after 10 rounds still listed six overflowed tiles, two at the
mouth (x 452 and 477 um, one net over a capacity of 24 to 25) and four at
the north edge, where an AXI net's pin over slice 1 or 2 takes a tile with
no east-west capacity. All were gone by the end of the run.

With the global route's parasitics, the worst setup path is -689.1 ps at SS
(TNS -664.4 ns) and the worst hold path -61.1 ps at FF (TNS -4.17 ns), from
``u_ingress.new_tag[26]`` into ``u_dispatch.lookup_tag[116]``. Neither
setup nor hold was repaired at this step (the flow leaves the top's setup
repair to the RTL and the floorplan); hold is repaired again after detailed
routing.
