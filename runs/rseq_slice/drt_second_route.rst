Slice detailed route: second route
==================================

Run drt-2 routes the grt-4 database (placement density 0.55 with a site of
padding at legalization, scan chains by clock branch, M2 and M3 derated by
30% and 25% in global route; see place_scan_density.rst) on 8 threads. Pin
access took under 5 minutes. The first five passes::

    [INFO DRT-0199]   Number of violations = 16887.
    [INFO DRT-0267] cpu time = 05:48:35, elapsed time = 00:46:42
    [INFO DRT-0199]   Number of violations = 2823.
    [INFO DRT-0267] cpu time = 08:05:39, elapsed time = 01:10:40
    [INFO DRT-0199]   Number of violations = 2171.
    [INFO DRT-0267] cpu time = 06:02:52, elapsed time = 00:48:55
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0267] cpu time = 03:54:12, elapsed time = 00:40:21
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0267] cpu time = 00:47:29, elapsed time = 00:27:34

Most of what was left after the second pass sits on M2 and M3, as in drt-1::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     74      0     34      0      8      0
    EOL                  0    154      0     38      0     35      0      4      0      1
    Metal Spacing       49     78      0    477      0     97      0     16      0      1
    Recheck              5    202      0    152      0     21      0      0      0      0
    Short                0    123      4    119      1     45      3      8      0      0
    eolKeepOut           0    726      0    138      0    174      0     30      0      6

==========================  =========  =========
figure                      drt-1      drt-2
==========================  =========  =========
violations after pass 1     20,529     16,887
time of pass 1              59 min     47 min
violations after pass 2     stopped    2,823
time of pass 2              n/a        71 min
violations after pass 3     n/a        2,171
time of pass 3              n/a        49 min
violations after pass 4     n/a        133
time of pass 4              n/a        40 min
violations after pass 5     n/a        70
time of pass 5              n/a        28 min
==========================  =========  =========

The route converges, but slowly: each of the first three passes took 47 to
71 minutes, the dense middle of the core taking most of each, and the run
was still working on its last 70 violations when it was stopped with the
session, after about 4 hours. There is no
routed slice, GDS or view from a routed slice yet.

A second placement was tried beside it (place-8, density 0.45 with the same
padding and scan order). It moved logic into the columns beside the context
SRAMs and lowered the pin density of the middle. Its tree (cts-7) met setup
at +4.9 ps with 208 hold buffers, and its global route (grt-5) had no
overflow, 470,731 um of wire, setup +5.2 ps and hold +6.0 ps at 57.19%
utilization. Its detailed route (drt-3, 6 threads, beside drt-2) reached
40% of the first pass in 17 minutes, no faster than drt-2, and was stopped
to leave drt-2 the cores.

Not checked: antenna repair, fill, the final report and the GDS, which all
follow a finished detailed route.

Rerun: drt-4
------------

Run drt-4 restarted the detailed route on the same grt-4 database, with the
same settings and 8 threads, because drt-2 had ended with its session. It
repeated drt-2 pass for pass (16,887, 2,823, 2,171, 133 and 70 violations),
in about 3 h 50 min. The 70 left after the fifth pass are spread over M2
to M6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      0      5      0      5      0      0
    EOL                  0      0      0      1      0      0      0      0      0
    Metal Spacing        1      3      0     17      0      5      0      3      0
    Recheck              0      1      0      3      0      1      0      0      0
    Short                0      2      1      2      0      5      0      2      1
    eolKeepOut           0      3      0      3      0      6      0      0      0

The router then started its guide-tile iterations, which work on the
tiles around the remaining violations. These run on about one core. The
first took 60 minutes and left 43 violations::

    [INFO DRT-0199]   Number of violations = 43.
    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      3      0      2      0
    EOL                  0      0      0      1      0      2
    Metal Spacing        0     10      0      3      0      2
    Short                2      5      0      1      0      0
    eolKeepOut           0      3      0      3      0      6
    [INFO DRT-0267] cpu time = 00:59:45, elapsed time = 00:59:52

The second was running when the session's landing time came. The router
writes its database only at the end, so drt-4 left no routed slice either.

The cost is in the passes after the first, which spend 40 to 70 minutes
each on a core whose middle is dense in pins. Before the next route we will
cut the work rather than wait for it: end the router after its fifth pass
and mend the few violations left by an ECO on the routed database, and
lower the pin density in the middle of the core, where most of each pass's
time goes.

Five passes and an ECO: drt-5
-----------------------------

The route step now ends the router after its fifth pass and keeps that
database (``5_2_route_drt.odb``) with its violation report. A scripted ECO
(``flow/common/drt_eco.tcl``) follows on the routed database: hold repair on
the global route's wires with every placed cell locked, then a reroute of
the nets that the repair changed and of every net that the report names.
The ECO was tried on the platform's small example design first, with a hold
margin large enough to force a buffer and one violation written into its
report: the buffer was placed and routed, the named net was routed again,
and the router ended with no violations.

drt-5 ran the route step on grt-4's database with 11 threads. Its first
pass matched drt-2 and drt-4 (16,887 violations) and took 39 minutes.
Its second pass reached 60% in 32 minutes, as before, and then printed
nothing more for 1 h 50 min::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 12716 violations.
        elapsed time = 00:28:16, memory = 18508.29 (MB).
        Completing 60% with 8652 violations.
        elapsed time = 00:32:27, memory = 19396.14 (MB).

drt-2 and drt-4 crossed the same stretch, 60% to 70% of the second pass, in
about 11 minutes on 8 threads. All 11 threads stayed busy throughout; two
stack samples taken 25 minutes apart found them in the router's workers
(cost setup and maze routing), not waiting on each other. The run was
stopped, since the three passes after it could not end within the session.
We have no explanation yet. The thread count is back at 8, on which the
same database routed twice to 70 violations, and drt-6 was started with it
to see whether the stall follows the thread count.

Two passes to a database: drt-7
-------------------------------

To carry the slice through the final stage at least once, drt-7 was asked
for a single pass on 8 threads. The router runs the last pass that it is
given, counting from 0, so it ran two passes, which is how the pass counts
of the flow were found to be one too high (they are now 4 for five passes
in the slice and 0 for one at the top). It repeated drt-2 pass for pass,
16,887 and then 2,823 violations, in 51 and 67 minutes, so the stall of
drt-5 did not recur on 8 threads. The second pass's table is drt-2's.

The ECO was not run on it, because its reroute of 2,823 violations would
have been another pass of an hour. The router's database went straight to
fill and the final stage (run by hand with the flow's own steps), which
extracts the wires and writes the GDS. The flow's final report, with the
SPEF read for each corner::

    Worst paths, slow corner
    u_contexts.g_sram[0].u_context.u_ram/wd_in[19] (fakeram_256x128) 1091.95 1100.75   -8.80 (VIOLATED)
    _64686_/ENA (ICGx2_ASAP7_75t_L)      1088.29 1096.41   -8.12 (VIOLATED)
    u_contexts.g_sram[2].u_context.u_ram/wd_in[10] (fakeram_256x128) 1085.10 1085.20   -0.10 (VIOLATED)
    Worst paths, fast corner
    u_contexts.g_sram[1].u_context.u_ram/wd_in[66] (fakeram_256x128)  262.31  259.66   -2.65 (VIOLATED)
    tns max -17.0
    tns min -2.6

==========================  ==============  ==============
figure                      grt-4           drt-7 final
==========================  ==============  ==============
setup WNS at SS             +5.0 ps         -8.8 ps
setup TNS                   0               -17.0 ps
hold WNS at FF              +6.0 ps         -2.65 ps
routing violations          n/a             2,823
signal wire                 436,788 um      360,551 um
==========================  ==============  ==============

Three setup endpoints and one hold endpoint miss, all at SRAM inputs of the
context store, by less than 9 ps. The hold repair of the ECO stage would
take the one hold miss; the setup misses need a small repair on the routed
database as well, which the ECO does not do yet.

Five passes and threshold swaps: drt-8
--------------------------------------

drt-8 ran the flow's five passes on 8 threads from grt-4's database, beside
the top's flow. It repeated drt-2 pass for pass (16,887, 2,823, 2,171, 133
and 70 violations), in 48, 85, 61, 40 and about 25 minutes, slower than
drt-2 because the machine was shared. The 70 that remain all lie within
x 90 to 110 um and y 10 to 20 um, the middle of the south edge below the tag
SRAM, where the clock pin, the ``gate_en`` pin and the root clock gates sit
together with the clock trunk's wide-spaced wires:

==========================  =====
violation type              count
==========================  =====
metal spacing               29
short                       12
end-of-line keep-out        12
cut spacing table           10
recheck                     5
cut short                   1
end-of-line spacing         1
==========================  =====

A reroute of those nets would start with a pass over the whole slice again
(half of the router's first pass on the platform's small example design),
so the ECO stage now only swaps threshold flavours on extracted wires
(``flow/common/eco_vt.tcl``): a cell's LVT, RVT and SLVT flavours share a
footprint and pins, so no wire moves. Setup paths under a 5 ps margin get
their data-path cells one flavour faster (RVT to LVT in the first two
rounds, LVT to SLVT after), and each hold path under a 3 ps margin gets the
cell nearest its endpoint one flavour slower, kept only where that cell's
own setup slack stays above 5 ps. A swap leaves the timer's view of the
cell's nets stale (one session reported -1,139 ps that a fresh extraction
of the written database did not show), so the extraction is read again
after every round and every hold swap.

On a copy of drt-7 the swaps took setup from -8.8 to +8.6 ps and hold from
-2.65 to +3.3 ps with 67 cells (61 for setup, 6 for hold); a fresh
extraction of the written database gave the same figures. On drt-8:

drt-8 was 0.02 ps and 0.4 ps apart from drt-7 before the swaps (setup
-8.78 ps, hold -3.04 ps). The ECO swapped 44 cells for 8 setup endpoints and
7 for hold in three rounds, in 8 minutes, and the flow's final report, with
the SPEF written after fill and read for each corner, agrees with it::

    Worst paths, slow corner
    u_contexts.g_sram[0].u_context.u_ram/addr_in[4] (fakeram_256x128) 1091.78 1084.64    7.13 (MET)
    Worst paths, fast corner (hold)
    u_contexts.g_sram[1].u_context.u_ram/wd_in[122] (fakeram_256x128)  262.29  265.30    3.01 (MET)
    tns max 0.0
    tns min 0.0

==========================  ==============  ==============
figure                      drt-7 final     drt-8 final
==========================  ==============  ==============
router passes               2               5
routing violations          2,823           70
setup WNS at SS             -8.8 ps         +7.1 ps
hold WNS at FF              -2.65 ps        +3.0 ps
threshold swaps             0               51
design area                 12,958 um2      12,958 um2
==========================  ==============  ==============

Fill, GDS and the four views (abstract and one timing view a corner, each in
a session of its own) followed on drt-8's database.

The ECO lost the router's patches
---------------------------------

The whole sign-off run on that first database (``signoff run
signoff/rseq_slice.toml -j 7 --record``, 27 minutes) passed 22 checks.
Slack and record failed only because their pending rows had nothing left
under them (setup +1.7 ps and hold +3.0 ps in the sign-off's own
extraction). But the run found 15,437 deck violations (13,853 of them V1 enclosure by M2) and
21,152 routing markers, 13,573 of them M2 minimum area, where drt-7 had 56
and none. A count of the wire opcodes of every net showed why::

    5_2_route_drt.odb  paths 956,771  points 1,344,346  vias 486,837  patch rectangles 74,325
    5_2_route.odb      paths  39,633  points   517,105  vias 486,837  patch rectangles 0

Extraction in the ECO session had re-encoded every wire and dropped all of
the router's patch rectangles, and the session then wrote that database.
The ECO now chooses its swaps on the extracted session and applies them with
odb to a copy of the database written before extraction. The rerun's
database has the router's counts exactly and 50 cells on another flavour
(51 swaps, one of them undone), and the final report again gives +7.13 ps
and +3.01 ps.

The layout, deck and timing groups were run again on the rerun's database
(``--only lock,size,structure,crossings,layout,decks,timing --record``, 21
minutes). Sixteen checks passed, slack among them (setup +1.7 ps, hold
+3.0 ps), and four stay open:

==========  ======================================================
check       drt-8 after the ECO
==========  ======================================================
routing     41 markers, all within x 95 to 99 um, y 12 to 19 um
drc         1 (V4 spacing at 97.45, 16.98 um)
lvs         10 shorts, in the same spot
ir          VDD 0.80%, VSS 0.70% (the row end beside the tag SRAM)
==========  ======================================================

The seven M2 shapes that the first database's GDS lacked are not missing
from the rerun's. Every remaining routing and deck finding sits in the one
spot where the router's five passes also end, so a reroute of those few
nets, or more room around the root gates, is what the slice's route still
needs.

