Top floorplan from measured demand (place-38 to place-40)
=========================================================

Place-38 and place-39 are the top's flow from the floorplan to its placement
report (3 threads), on the synthesized netlist of the current build and the
slice's views as they stood at the start. Each was followed by a five-round
global route of the placed database that counts the nets across the spine
(up to 3 threads) and by the IR estimate (``scripts/ir_estimate.tcl``, one
thread). The reference is the committed flow's own placement on the 45 um
spine (timing-driven, no regions), measured the same way.

Spine height
------------

The spine was 45 um, sized for about 1,500 usable horizontal tracks. Counted
at each slice gap with the router's own shares (75% of M2, all of M4, 90% of
M6) and less the supply rails and straps, the usable tracks are 16.8 (M2),
20.8 (M4) and 12.0 (M6) a micron, 49.6 in all, so 45 um of rows give about
2,340. Drt-5's database is gone, so its 75,546 violations could not be mapped
by region, and we cannot say how many of them the centre cut caused.

Place-38 put the units on a 55 um spine by data flow. Its global route::

    gap 1/2       x  449.30 um: 2316 nets cross
      M2   857 nets,  1479 tracks,  1275 clear,   956 usable (16.8 /um),  90% used
      M4  1023 nets,  1189 tracks,  1189 clear,  1189 usable (20.8 /um),  86% used
      M6   622 nets,   892 tracks,   760 clear,   684 usable (12.0 /um),  91% used
      sum  2502 nets on  2829 usable tracks (49.6 /um),  88% used; at 85% this needs 59.4 um

Its 98 overflows after five rounds lay at x = 440 to 470 um, on that cut.
The centre units now stand on the cut between slices 1 and 2, so the two
halves of the spine meet inside them. With 15% of the tracks left free the
cut needs 59.4 um of tracks, 57.3 um of rows, and place-39 has 58 um. There
the cut carried 2,338 nets on 2,978 usable tracks (78.5%), 2,546 by layer
(86%), and 54 overflows were left, all at x = 420 to 490 um.

Regions
-------

``spine_regions.tcl`` gives every spine cell to a unit (a port band under
each slice, the early-header buffer, the centre, the fetch, the victim
buffer, the register block) and each unit a region with its edges on the
site and row grid. The regions hold through global placement only, which is
not timing-driven, and ``region_release.tcl`` removes them before the
resizer. We did not trace place-20's 310 cells again. Two things stand
against keeping regions longer:

* Every buffer that the resizer adds belongs to no region, and detailed
  placement pushes such cells out of all regions.
* The placer creates each buffer of a timing-driven run in every region's
  placer at once (a limitation its source notes), and with regions that run
  stopped in the scan enable's rebuffering (RSZ-2008).

On place-38 every unit stood in its region after global placement (776 of
777 cells in each port band, all cells of the other units), and detailed
placement legalized both runs without a violation. Global placement took
64 s. The resizer, which now meets unbuffered nets, took 43.9 and 38.0
minutes for about 10,200 buffers. The scan enable is not the cause: a trial
with its nets left alone stalled at the same point.

Timing
------

Place-38 ended at -476.8 ps functional WNS after the repair. Its worst
endpoint groups (``3_place_top_functional.txt``)::

    -476.8    1  u_core_reset.u_sync.sync_out -> axi_bready
    -377.1    5  u_merge.park_seen -> u_merge.parks_queued
    -360.6  138  u_ingress.header_write_id -> u_inflight.handle
    -340.4   50  u_merge.direct -> u_merge.res_out_data
    -337.5 1012  u_merge.id_q -> u_inflight.body

The reset synchronizer belonged to no unit, and its flops stood at x = 652 and
877 um. Place-39 puts it in the centre region, and it stood at 551 um. The
repair had worked on 20% of 5,832 violating endpoints; place-39 repairs all
of them, which took 439 s. Place-39 ended at -219.5 ps, with its worst
groups between -197 and -220 ps in many units::

    -219.5    1  u_core_reset.u_sync.sync_out -> axi_bready
    -215.9  103  u_ingress.header_write -> u_inflight.handle
    -212.5   44  u_merge.direct -> u_merge.res_out_data
    -211.1   20  u_inflight.replay_alloc_valid -> u_dispatch.wait_head
    -201.4   21  u_merge.tag_q -> u_victims.g_low

The committed flow places with timing and meets its placement target on the
45 um spine, so the regions cost about 220 ps as they stand. The in-flight
table's write and read fans and the paths from the centre to the slices'
bands are long wires that placement without timing leaves to the repair.

Power grid
----------

The estimate by layer shows where each rail loses its voltage (mV of drop at
the worst tile of each layer, VDD, place-38)::

    centre cells (520-530, 20-30):  M9 0.92  M7 1.03  M6 2.21  M5 2.93  M2 4.79
    victim file  (640-650, 10-20):  M9 0.61  M7 0.73  M6 2.01  M5 2.96

The cells lost most between the M5 straps and the M2 rails, and the victim
files between M7 and M5. Halving the M7 pitch over place-38's placement
(the grid built again on its database) gained 0.2 mV at the files only, so
place-39 has four times the slice's M5 straps instead (pitch 1.35 um). On
place-39 the step from M5 to M2 at the same centre tile is 0.13 mV, and the
files' step from M6 to M5 is 0.5 mV. The victim files now lie one at a time,
10.8 um apart, where the reference had back-to-back pairs.

The VSS figure at the slices' pins is the same at every slice and stands
about 4.5 mV above the M8 straps over it, while VDD follows its straps within
1 mV. Both nets' pins have the same via arrays (22 a pin), so we read it as
an effect of the estimate's model of the slice and did not chase it.

Place-40
--------

Place-40 is the committed flow on the same floorplan with one change from
place-39: placement is timing-driven without regions, as on the 45 um spine
(``SPINE_REGIONS = 0``), and the spine is 59 um (219 rows), so that every
layer, M6 included, keeps 15% of its tracks free at place-38's demand. It
runs the RTL of this round (the spine's root gate) on the placed slice's
views, 4 threads::

    [INFO FLW-0941] Before placement repair: setup WNS -250.4 ps, TNS -94532.0 ps
    [INFO FLW-0942] After placement repair: setup WNS -1.9 ps, TNS -3.8 ps, 23 cells added

Its five-round global route has no overflow, and the cut between slices 1
and 2 carries 740, 925 and 512 nets on M2, M4 and M6 (72%, 73% and 70% of
their usable tracks). The timing-driven placer does not keep the centre
units on the centre line, so the crossing there is lower than place-38's.

Figures
-------

================================  ===============  ===============  ===============
figure                            reference        place-38         place-39
================================  ===============  ===============  ===============
spine rows (um), die height       45, 159.3        55, 169.3        58, 172.3
placement                         timing-driven    regions          regions, reset
                                                                    in the centre
functional setup WNS, SS (ps)     0.0              -476.8           -219.5
functional TNS, worst 2,367       0                -485.5 ns        -261.3 ns
hold WNS, FF (ps)                 -8.5             -5.3             -4.6
five-round overflow               1                98               54
nets across gap 0/1 (by layer)    670 (670)        993 (993)        1,025 (1,025)
nets across gap 1/2 (by layer)    1,781 (1,845)    2,316 (2,502)    2,338 (2,546)
nets across gap 2/3 (by layer)    844 (891)        878 (892)        892 (927)
usable tracks at gap 1/2, used    2,336, 79%       2,829, 88%       2,978, 86%
IR VDD, worst (estimate)          1.00% cells      0.77% cells      0.55% cells
IR VSS, worst (estimate)          1.24% slices     1.41% slices     1.10% slices
IR at victim files, VDD / VSS     0.63% / 0.89%    0.62% / 0.80%    0.47% / 0.63%
standard cells of spine rows      24.1%            22.8%            21.7%
floorplan to placement report     about 20 min     56 min           56 min
================================  ===============  ===============  ===============

Per layer at gap 1/2 (M2, M4, M6): reference 617, 764, 464; place-38 857,
1,023, 622; place-39 884, 1,034, 628. The reference's figures come from the
current build's placement and its run time from that build's logs. Its
gap 2/3 cut passes between the victim pairs, while place-38's and place-39's
passes through a victim file.

Not done: the clock tree, the full global route with its repairs and the
detailed route of either placement, and the sign-off IR check. On drt-5 that
check gave 2.38% at ``u_victims.g_high[0]``, where the estimate on the
reference placement, with the same victim pairs, reads 0.63%.
