Top placement: place-34 to place-37, RTL and flow fixes against -45 ps
======================================================================

Each run is the top's flow from synthesis to its placement report (4
threads), judged by the worst functional setup path at SS after the setup
repair that placement runs (``3_place_top_functional.txt``). Runs with a
letter use the placed slice's views (``slice-place-views``); the others use
the routed slice's views of the run named. TNS is over the worst 2,346 to
2,350 endpoints; hold is at FF, before the clock tree.

==========  ===================  ==============  ==============  =========
run         slice views          functional WNS  functional TNS  FF hold
==========  ===================  ==============  ==============  =========
place-34a   placed               -156.7 ps       -1.42 ns        -5.3 ps
place-34b   placed               -56.2 ps        -4.60 ns        -8.4 ps
place-34c   placed               -67.8 ps        -1.40 ns        -7.3 ps
place-34    routed, drt-17       -75.1 ps        -7.77 ns        -6.9 ps
place-35a   placed               -187.3 ps       -26.1 ns        -7.6 ps
place-35    routed, drt-17       -223.3 ps       -5.57 ns        -5.8 ps
place-36a   placed               -102.1 ps       -0.62 ns        -7.5 ps
place-36    routed, drt-18       -242.3 ps       -6.94 ns        -7.5 ps
place-37a   placed               +0.1 ps         0               -6.6 ps
place-37    routed, drt-18       0.0 ps          0               -8.5 ps
==========  ===================  ==============  ==============  =========

drt-17 is the slice's flow of drt-16 run again from synthesis on this
session's machine (the same slack to 0.1 ps and the same two router
violations); drt-18 is drt-17 with the ECO's threshold swaps taken to a
12 ps setup margin.

What each run changed, and what its worst paths were (read from
``3_place_top_functional_paths.txt`` and, where named, from the placed
database):

* place-34a: the victim buffer's AW address by carry select (the sum still
  in front of the address register). Worst: ``gate_en[0]`` at -156.7 ps,
  from ``miss_credit[0]`` through an OR tree whose cells stood at x = 352,
  515 and 410 um before a 300 um wire to the flop at x = 112 um. Every
  other endpoint was at -32.9 ps or better.
* place-34b: ``gate_en`` as two flops and an OR, the B ID loaded without the
  ready term. Worst: the 40-bit carry into ``axi_awaddr[56]`` (-56.2 ps).
* place-34c: the victim sum registered beside its adder. Worst: the reset
  synchronizer to ``axi_arvalid`` (-67.8 ps) and ``axi_wvalid`` (-51.9 ps);
  the synchronizer stood at x = 641 um and drives the whole reset tree.
* place-34 (routed views, without the change of place-34c): the AW carry
  (-75.1 ps), scan chains ending 270 to 375 um from their west-edge
  ``scan_out`` pins (-64.6 ps; scan outputs are timed in func mode too),
  ``victim_reserved`` to ``fill_data`` (-62.1 ps) and the fill states to
  ``axi_rready`` (-61.4 ps).
* place-35a and place-35: ``axi_rready``'s room registered, the AXI valids
  gated by ``core_rst_n`` at the port, chain ends taken from every band.
  Worst: ``replay_offer_slice`` to the early-header list pointers (-187.3
  and -223.3 ps), whose last stage was one BUFx12 driving 300 um of wire
  (51.6 fF, 281 ps) after the setup repair had removed 190 buffers, and
  ``core_rst_n`` to the valids (-51.6 ps), timed under the pin's 909 ps
  maximum delay less the AXI output budget.
* place-36a and place-36: the setup repair keeps repair_design's buffers,
  ``core_rst_n`` to the valids held false, the fill's low beat chosen per
  slice ahead of the offer. Worst: the fetch's 20-bit increment of
  ``lookup_base`` (-102.1 ps and -242.3 ps), whose OR tree stood at the
  south edge near x = 375 um while both its flops stood near x = 700 um.
  On place-36a every other endpoint was at -16.3 ps or better (TNS of all
  but the increment's 7 endpoints about -0.1 ns); on place-36 the next were
  ``lane_select`` to the dispatch's ``next_id`` (-60.0 ps) and the
  early-header body register file to ``lookup_set`` (-53.7 ps).
* place-37a and place-37: the increment moved into the register block as a
  register written with the base. Both meet the -45 ps placement target with
  no functional endpoint negative: the setup repair took place-37 from
  -275.4 ps to 0.0 ps and added 9 cells (the flow's log,
  ``3_5_place_dp.log``). The worst functional endpoints of place-37::

     0.0  u_dispatch.send_valid -> u_dispatch.retry_head[0][2]
     0.1  u_merge.lane_select[5] -> u_early_headers.request_mark[0][11]
     0.2  u_merge.direct[3] -> u_merge.res_out_data[40]
     0.2  u_fetch.fill_state[1][1] -> u_dispatch.walk_wait[0]
     0.2  u_merge.evict_low_q[0] -> u_victims.g_low[1] register file wdata_in[20]

  The repair works to zero slack, so the endpoints stand at 0 to 1 ps; the
  margin that the clock tree and routing will need is not in them. The
  worst path of all (-797.1 ps) starts at ``scan_en``, which every sign-off
  mode holds by case analysis. Its eight ``gate_en`` flops stand 3.1 to
  4.9 um from their slices' clock pins. place-37 has 60,455 instances and
  fills 75.3% of the core (standard cells 24.1% of the spine rows).

Not done on these runs: the clock tree, routing and sign-off of the top.
The top's routed database and its sign-off run are still those of drt-5 of
the top, from place-27.
