Top detailed route: first attempts
==================================

The top was routed on grt-6 (cts-4's tree, global route with no overflow;
see grt_channel_mouth.rst). Three attempts were made beside the slice's
detailed route, which held 11 of the 15 cores. None of them finished, so the
top has no routed database, GDS or sign-off run yet.

drt-1 stopped half a minute in::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layer range had been passed to the router as flags. Global route runs
up to M8 (with no capacity there) and leaves that range in the database, so
the range for detailed routing is now set by a hook before the step
(``flow/rseq_top/drt_pre.tcl``: signals on M2 to M7, clocks on M4 to M7).

drt-2 (five passes, 4 threads) was stopped at a tenth of its first pass,
40 minutes in, because five passes at that pace would not have ended within
the session. drt-3 was started with one pass, on 4 threads::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 00:41:37, elapsed time = 00:10:55, memory = 1799.73 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:07:39, memory = 10139.80 (MB).
        Completing 20% with 6379 violations.
        elapsed time = 00:34:59, memory = 17737.83 (MB).

It was stopped there, 50 minutes in, when it was clear that the first pass
would take a few hours on 4 threads and leave no time for the final stage
and the sign-off run. The slice's first pass, for comparison, took 39
minutes on 11 threads.

===========================  ===============  ================
figure                       top drt-3        slice drt-5
===========================  ===============  ================
threads                      4                11
global route wire            1,181,008 um     436,788 um
pin access                   11 min           under 1 min
first pass, 20%              35 min           3.4 min
peak memory so far           17.7 GB          17.5 GB
===========================  ===============  ================

The top carries about 2.7 times the slice's wire, so its first pass needs
most of the machine. The next attempt will route the top with 14 threads
once the slice is done, with nothing else running, and keep the ECO stage
for what the first passes leave.

Not run: the top's later passes, its routed-database ECO (hold repair and
reroute), fill, final report, GDS and sign-off run.
