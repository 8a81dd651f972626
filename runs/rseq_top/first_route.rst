Top, first routed database: place-24 to drt-4
=============================================

This run took the committed top RTL (round 4) from synthesis to a routed
database against the routed slice's views (drt-7 of the slice: abstract and
one timing view a corner). It ran with 6 threads to the tree, 7 for the
global route and 8 for the detailed route, beside the slice's five-pass
route on 8.

Placement and tree: place-24 and cts-5
--------------------------------------

With the routed slice's views in place of the placed slice's, the worst
functional path at placement moved from -498.8 ps (place-21, same RTL) to
-316.8 ps, and the functional TNS over the worst 2,346 endpoints from -32.1
to -22.1 ns::

    slow  functional setup WNS   -316.8 ps
      -316.8  u_core_reset.u_sync.sync_out$_DFF_P_/QN -> u_dispatch.gate_en[0]$_SDFF_PN1_/D
      -187.5  u_core_reset.u_sync.sync_out$_DFF_P_/QN -> axi_arvalid
      -178.2  u_dispatch.slice_rst_n[0]$_DFF_P_/QN -> u_slice0/core_rst_n
      -156.5  u_slice0/resp_id[0] -> u_merge.direct_select[18]$_DFFE_PP_/D

The tree balanced each slice's clock pin to the 574.7 ps that drt-7's slow
view gives, within 5.9 ps after the third pass of delay stages. Hold repair
added 1,189 instances and left hold at +9.9 ps; setup was not repaired
(-310.5 ps)::

    core_clk slow 10614 flops: insertion min  533.5 mean  595.5 max  736.2 ps, skew 202.7 ps
    core_clk fast 10614 flops: insertion min  311.9 mean  350.3 max  467.5 ps, skew 155.6 ps

Global route: grt-7
-------------------

The rounds that remove overflow did not converge on this placement. After
round 5 the router reported 14 congested gcells, after round 10 247 and
after round 15 427, nearly all of them horizontal with no capacity, on AXI
nets (``axi_wdata``, ``axi_awaddr``, ``axi_rdata``) over slices 2 and 3. On
place-15's placement (grt-6) the same settings had ended with none after 13
rounds. That run was stopped, and the global route now ends after five
rounds with what overflow is left (30 here, 17 of them on M4) and leaves it
to the detailed router.

The platform's global-route step then stopped anyway, because its
incremental route after power recovery fails on any overflow. The top's
step is therefore a script of its own (``flow/rseq_top/global_route.tcl``):
pin access, the global route, and hold repair alone on its wires, with the
placed cells locked. Hold had dropped from +9.9 ps after the tree to
-120.1 ps on the global route's wires (911 endpoints, TNS -22.1 ns):

==================================  ==============  ==============
figure                              before repair   after repair
==================================  ==============  ==============
hold WNS at FF                      -120.1 ps       -13.5 ps
hold TNS                            -22.1 ns        -0.25 ns
setup WNS at SS                     n/a             -399.2 ps
hold buffers                        0               117
==================================  ==============  ==============

The repair took about 50 minutes on one thread and ended with RSZ-0064
(not every hold check within the margin); which endpoints remain was not
read.

Detailed route: drt-4 of the top
--------------------------------

One pass on 8 threads (``TOP_DRT_END_ITERATION`` 0). The first attempt was
killed by the kernel's out-of-memory handler 42 minutes in, at 30% of the
pass with 21.6 GB resident, while the slice's route (about 19 GB), a whole
slice sign-off run and a CI run shared the 48 GB machine. It was started
again once the sign-off run had ended::

      Completing 10% with 0 violations.
      elapsed time = 00:04:39
      Completing 20% with 9044 violations.
      elapsed time = 00:17:29
      Completing 30% with 26170 violations.
      elapsed time = 00:19:34

The second attempt ended its pass after 2 h 36 min with 87,543 violations
(1,096,453 um of wire, 1,003,761 vias). The router's report lists at most
10,000 of a kind; shorts, metal spacing, end-of-line keep-out and recheck
each reach that cap, followed by 6,749 end-of-line spacing, 4,758 cut
spacing and 782 cut shorts. One pass leaves the top far from routed: the
slice needed five to go from 16,887 to 70. Fill, the final stage, GDS and a
sign-off run of the top had not run when this record was written.
