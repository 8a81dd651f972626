Top placement with setup repair: place-25 to place-27
=====================================================

The top was placed again on a new machine, against views of the slice of the
new outline (drt_corner_room.rst of the slice) after its first clock tree,
cts-8 (``make slice-cts-views``: abstract, slow and fast, each in a session of
its own). Those views carry the slice's clock latency with the placement's
wire estimate, so the figures here are not comparable with place-24, which
used the routed slice's views (first_route.rst).

Two changes of the flow came first:

* The taller slice (109.89 um) left 0.16 um of core above the slices, and an
  M6 strap pair of the top's grid crossed the core edge there; the grid
  generator stopped (PDN-0179, "Unable to repair all channels"). The
  floorplan step now moves the M6 offset (0.729 um here instead of 0.513)
  until no pair crosses that strip.
* ``place_repair.tcl`` repairs setup after detailed placement, at SS on the
  placement's wire estimate, for the worst 20% of the violating endpoints,
  and legalizes again. The scan controls are false paths in that session
  only. The tree step still repairs hold only (``CTS_REPAIR_SETUP`` 0).

place-25
--------

The committed RTL (the frozen round 4) with the setup repair::

    [INFO FLW-0941] Before placement repair: setup WNS -364.2 ps, TNS -88666.3 ps
    [INFO FLW-0942] After placement repair: setup WNS -187.9 ps, TNS -3085.8 ps, 6 cells added
    slow  functional setup WNS   -187.9 ps
    slow  functional setup TNS    -3085.8 ps over the worst 2346 endpoints

The repair resized 1,291 cells (1,051 of them threshold swaps), inserted 60
buffers and removed 55, and spent most of its 26 minutes on the merge's
direct select. The functional endpoints left (155 of them negative):

=========  ====================================================================
slack      path
=========  ====================================================================
-187.9 ps  ``u_dispatch.slice_rst_n[0]`` to ``u_slice0/core_rst_n``
-68.3 ps   ``u_dispatch.flush_state[1]`` to the enable of the clock gate of
           the victim buffer's 32 ``in_use`` flags (14 levels)
-65.0 ps   ``u_slice0/resp_id[1]`` to ``u_merge.direct_select[14]``
-60.1 ps   ``u_core_reset.u_sync.sync_out`` to ``axi_arvalid``
-51.9 ps   ``u_dispatch.miss_credit[0]`` to ``u_dispatch.gate_en[0]``
-51.9 ps   ``u_inflight.body[1][430]`` to ``scan_out[1]``
-42.2 ps   ``u_victims.axi_wdata[28]`` to its port, through a BUFx2 port
           buffer with 281 ps of slew
=========  ====================================================================

The first path is wire: the slice's reset flop stood where global placement
had put it, near the dispatch, and the net to slice 0's pin ran through a
BUFx24 with 344 ps of wire and 1,038 ps of slew at the pin, where the slice's
view leaves 286 ps.

place-26
--------

Three changes against place-25:

* ``gate_launch.tcl`` moves each slice's reset flop, and the inverter and
  buffer behind it, under the slice's ``core_rst_n`` pin, as it already did
  for the gate-enable flop under the clock pin.
* The merge's direct select was decoded from both the lowest and the second
  lowest result's id at the pins, and the lowest result's replayed flag only
  chose between them, with an assertion that at most one result in a cycle
  is a replayed one. The bench (``lock,design,bench``), coverage and mutants
  passed on it.
* The repair took 50% of the violating endpoints instead of 20%.

::

    [INFO FLW-0941] Before placement repair: setup WNS -416.4 ps, TNS -85450.9 ps
    [INFO FLW-0942] After placement repair: setup WNS -151.6 ps, TNS -21398.0 ps, 0 cells added
    slow  functional setup WNS   -151.6 ps
    slow  functional setup TNS   -21398.0 ps over the worst 2346 endpoints

The reset path met with +107.7 ps (a 124 ps flop, 55 ps of cells, no wire to
speak of). The direct select did not get shorter: from ``u_slice3/resp_id[0]``
it missed by up to 126 ps, where place-25 missed by 65 ps from slice 0,
because 380 ps of the path is buffered wire from the slice to the merge and
the logic after it stayed 12 levels deep (the top is mapped without ABC).
The worst path was a gate enable again (``u_early_headers.pool[0][3]`` to
``u_dispatch.gate_en[0]``, -151.6 ps), and the merge's ``hold`` into the
dispatch's retry head followed at -102.9 ps. The RTL change is not kept,
and the repair went back to 20%.

A second RTL change was tried on the bench only: the victim buffer took
``wanted`` from a register, to shorten the path into the ``in_use`` clock
gate. Reservations then came a cycle later, and the full-load phase of
``test=workload`` fell to 94.16 headers per 100 cycles, under the bench's
95% check, so it was not kept either.

place-27
--------

The committed RTL again, with the reset flops under the slices' pins and
the repair at 20%, from a new synthesis and placement. Global placement came
out as in place-25 (-364.4 ps before the repair against -364.2 ps)::

    [INFO FLW-0941] Before placement repair: setup WNS -364.4 ps, TNS -91570.6 ps
    [INFO FLW-0942] After placement repair: setup WNS -67.4 ps, TNS -5480.2 ps, 0 cells added
    slow  functional setup WNS    -67.4 ps
    slow  functional setup TNS    -5480.2 ps over the worst 2346 endpoints

The repair resized 1,171 cells (978 threshold swaps), inserted 40 buffers
and removed 41, in 26 minutes. Of the functional endpoints 295 are negative
and 21 are worse than the -45 ps target:

=========  ====================================================================
slack      path
=========  ====================================================================
-67.4 ps   ``u_dispatch.miss_credit[0]`` to ``u_dispatch.gate_en[0]``
-59.0 ps   ``u_slice0/resp_id[1]`` to ``u_merge.direct_select[13]`` (and
           seven more bits down to -47.6 ps)
-53.7 ps   ``u_victims.axi_awaddr[49]`` to its port
-52.2 ps   ``u_fetch.axi_araddr[19]`` to its port
-51.5 ps   ``u_inflight.body[1][430]`` to ``scan_out[1]``
-49.4 ps   ``u_merge.u_result_order.nonempty`` to ``u_merge.res_out_data[10]``
-49.1 ps   ``u_merge.lane_select[3]`` to ``u_dispatch.next_id[7][1]`` (and
           three more entries)
-46.8 ps   ``u_core_reset.u_sync.sync_out`` to ``axi_wvalid``
=========  ====================================================================

The clock-gate enable of the victim buffer's ``in_use`` flags, -68.3 ps in
place-25, is no longer among them. The placement target of -45 ps is missed
by 22.4 ps. What is left: the gate-enable terms of slice 0 that the launch
flop under the clock pin waits for, the slices' ``resp_id`` into the merge
(about 380 ps of wire to the middle of the spine), the AXI output ports, the
last flop of scan chain 1, and the merge's lane selects into the dispatch.
