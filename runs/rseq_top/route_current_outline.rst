Top on the current outline: tree, global route and one detailed pass
=====================================================================

place-27 (place_repair.rst) was taken on through the tree (cts-6), global
route (grt-8), one detailed-route pass (drt-5), the ECO step, fill, the
final stage and the GDS, against the views of the routed slice from drt-10
(abstract and one timing view a corner, copied aside so that the slice's
later runs did not change them under the top's stages). The final stage
and the GDS read the slice's views and GDS as they stood when they ran.
It is the top's first route on this outline, and a dirty one: setup is not
met and one router pass leaves many violations.

Tree: cts-6
-----------

Setup repair at the tree is now on (``CTS_REPAIR_SETUP`` 1 in cts.mk; this
run had it on the command line), since placement is within 70 ps of the
target. From ``4_1_cts.log``::

    Slice view latency 369.7 ps at SS, 213.7 ps at FF
    pass 3: top with 9 delay stages, +3.0 ps from 630.1 ps
    pass 3: u_slice1 with 7 delay stages, +3.7 ps from 630.1 ps
    pass 3: u_slice2 with 7 delay stages, +2.9 ps from 630.1 ps
    core_clk slow 10614 flops: insertion min  566.1 mean  662.7 max  761.6 ps, skew 195.5 ps
    core_clk fast 10614 flops: insertion min  333.1 mean  387.5 max  473.7 ps, skew 140.6 ps
    worst slack max -110.6
    tns max -12106.5
    worst slack min 10.0

The setup repair took 41 minutes and ended with RSZ-0062 (not every path
repaired) at -110.6 ps, on the merge's direct-select registers fed from
the slices' ``resp_id``; the worst path went from -285.5 ps and the TNS from
-41.9 ns (the repair's start) to -12.1 ns. Hold repair
added 1,905 buffers and left hold at +10.0 ps.

Global route: grt-8
-------------------

Five rounds, then the route stands with what is left (route.mk)::

    M2   2 overflow, M4 23, M5 1, M6 14; total 40
    Total wirelength: 1222422 um, 57050 nets

On the global route's wires hold fell to -130.7 ps (1,281 endpoints). The
repair added only 43 buffers and stopped with RSZ-0064 at -41.9 ps (TNS
-1.38 ns); setup read -202.3 ps, TNS -261.0 ns. The hold loss between the
tree and the global route is the largest yet seen at the top; its cause was
not read.

Detailed route: drt-5
---------------------

One pass on 12 threads (``TOP_DRT_CORES=12`` on the command line; the
flow's default is 8), beside the slice's route and ECO on 8::

    Completing 30% with 25814 violations.     elapsed time = 00:12:22
    Completing 60% with 48637 violations.     elapsed time = 00:43:00
    Completing 80% with 64226 violations.     elapsed time = 01:14:08
    Completing 100% with 75546 violations.
    Total wire length = 1100813 um.
    Total number of vias = 1036014.
    Elapsed time: 2:10:34, peak memory 29.3 GB

The pass took 2 h 11 min (drt-4 on the previous outline: 2 h 36 min on 8
threads, 87,543 violations). The report caps each kind at 10,000: shorts,
metal spacing and end-of-line keep-outs reach the cap, followed by 9,373
rechecks, 6,695 end-of-line spacings, 4,615 cut spacings, 798 cut shorts
and 2 corner spacings. Where they lie was not mapped. The ECO step has no
settings at the top (eco.mk): it checked that every net is routed and wrote
the database on, and fill followed.

Final stage and GDS
-------------------

The final stage read the slice's drt-12 views. From ``6_report.log`` (the
flow's own timing with the final SPEF read for each corner)::

    core_clk setup at SS   -356.28 ps  u_victims.g_low[1].u_victims.u_ram/wdata_in[27]
                           -347.68 ps  an ICG enable
    core_clk hold at FF     -82.14 ps  u_dispatch.wait_head[0][0]
    tns max -668044.2 ps, tns min -2614.6 ps
    Design area 106401 um^2 76% utilization.
    IR (the flow's own run, default sources): 2.38% VDD, 2.29% VSS

The worst setup paths end at the register file that the tree fed 40.4 ps
from its clock target (``u_victims.g_low[1]``, cts-6). The flow's IR figure
uses the platform's default sources, not the bumps of the sign-off, and is
not the one judged. The GDS (216 MB) merges the slice's drt-12 GDS.

Project checks on the final netlists
------------------------------------

``make check-vt_share check-gated_flops check-outline check-flat_timing check-scan_shift check-sram_accesses check-reset_xcheck``::

    slvt_cells_pct rseq_slice 9.30, rseq_top 0.00
    gated_flops_pct rseq_top_unit 97.74 (top 9,808 of 10,667; each slice 6,825 of 6,825)
    slice utilization 56.13% (79,093 fill and decap cells left out), aspect 1.98,
    389 signal pins on the south edge; channels 7.980, 8.028 and 7.980 um
    flat timing (check-flat_timing), func: setup -356.3 ps at SS and -24.6 ps
    at FF, hold -82.1 ps at SS and -99.0 ps at FF; shift: hold -34.8 ps at SS
    and -82.1 ps at FF
    scan shift (check-scan_shift): 9 chains, 37,967 of 37,967 scan flops,
    each shifting as traced; SRAM accesses and reset four-state checks pass

The power-ratio check (a gate-level simulation of the whole unit on three
workloads) was not run on these netlists.

Whole sign-off run on the routed top
------------------------------------

``signoff run signoff/rseq_top.toml -j 8`` was started on drt-5 at once
after the GDS, with the sign-off configuration as it stood before the
crossing and structure entries were added. The checks that had ended when
this record was written::

    PASS  lock, size, design, placement, bench, coverage, grid, parasitics,
          power, corners, mutants
    FAIL  structure    8 constant AXI address bits, 4 unread inputs not listed
    FAIL  crossings    611 crossings of the register handshake not listed
    FAIL  electrical   slew over 320 ps on 1,542 pins at SS, the worst 18.6 ns
                       (_62377_/A and _79226_/SE)
    FAIL  gatesim      the synthesized netlist's runs with flops started at
                       ones (seed 3) stop on the miss table's assertion at
                       miss_status.sv:359 in slice 2
    FAIL  slack        setup -356.3 ps at SS (5,511 of 23,008 endpoints),
                       output setup -167.2 ps (axi_araddr[8]), hold -34.8 ps
                       at SS (4 endpoints)
    FAIL  equiv        24 slice inputs (u_slice3/scan_in and others) differ
                       from the synthesized netlist
    FAIL  macros       the slice's LEF differs from the one the layout was
                       made with (drt-10's; obstructions on the Vt layers and
                       7 more)
    FAIL  ir           VDD 2.38%, VSS 2.29% against the top's 1.8%, at the
                       victim register file u_victims.g_high[0]
    FAIL  lvs          1,507 shorts (VDD to VSS among them), from the
                       router's unresolved violations
    FAIL  clocks       port-register arrivals 106.3 ps from the mean at SS
                       (234 of 739), clock-pin slew 574 ps at TT on
                       u_merge.link_valid_q[2] (193 of 10,699 pins over 60 ps)
    PASS  exceptions, constrained, sdc

The structure and crossings items were then mended in the configuration,
and a run limited to those two checks on the same database passes both
(``--only crossings,structure``). Routing and DRC had not ended; the run's verdict is therefore not part of this record.
The 18.6 ns slews, the shorts and the gate-level assertion were not read
further.
