Top: lockup latches on their slice's clock, register files fed again after the slew step
=========================================================================================

Runs cts-15 and grt-11 of the top, on place-44 (59 um spine, the signed-off
slice's drt-22 views), with the flow of cts-14 and two changes to the tree
step. The flow's own figures are at SS with scan_en left free (the flow's
constraints). The probe figures read the tree's database with the
functional sign-off constraints (``rseq_top.sdc`` and ``rseq_top_scan.sdc``,
scan_en and test_mode held at 0) and the placement wire estimate, on 3
threads.

Lockup latches ahead of the slices' scan inputs
-----------------------------------------------

With the sign-off's functional constraints cts-14's worst paths were the
half cycles from the lockup latches to the scan inputs of slices 1 to 3
(probe)::

    Startpoint: u_slice1_lockup_4 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by core_clk)
      454.50  clock core_clk (fall edge)
     1283.19  u_slice1_lockup_4/CLK (DLLx2_ASAP7_75t_L)
     1363.56  u_slice1/scan_in[4] (rseq_slice)
     1245.51  data required time
     -118.05  slack (VIOLATED)

scan_en = 0 does not remove them, because the slice's timing view times
``scan_in`` against ``core_clk`` without a condition. The tree builder had
hung the 24 latches on the register tree behind ten of its own delay
buffers, 829 ps into the tree, while the slice's clock pin sits at 254 ps.
The tree step now takes the latches off the clock before the tree is built
(``cts_pre.tcl``) and hangs each slice's eight on one ``BUFx4`` beside them,
on the net of that slice's clock pin and so behind its delay stages
(``cts_post.tcl``). A latch then opens half a cycle after the flops of the
slice that it feeds, and it closes with them. In shift the margins stay at
half a cycle both ways, since the slices' pins are balanced to within
12 ps. The latches after slice 3 (``u_slice3_lockup_out_*``) feed the top's
own flops and stay on the tree.

Register files after the slew step
----------------------------------

On cts-14 the feed of ``u_victims.g_low[1]`` joined its net 6.6 ps from its
target (the mean less 50 ps), but the slew step that followed made its feed
and the tree above it stronger and left the register file 71 ps ahead of
the target. Its write data missed setup by 65.5 ps (probe). The feeds now
join their nets a second time after the slew step, against the mean as it
then stands. On cts-15 the second placement took the early-header register
files from up to 102.5 ps off their targets to within 6.5 ps, and the
victim register files to within 2.8 ps.

Results
-------

================================  ===========  ===========
figure                            cts-14       cts-15
================================  ===========  ===========
flow: setup after repair (ps)     -118.0       -79.3
flow: setup TNS (ns)              -5.10        -3.17
flow: hold after repair (ps)      +10.0        +10.0
port registers over 45.5 ps       67 of 733    74 of 733
worst port register (ps)          95.5         97.2
probe: functional setup (ps)      -118.05      -74.70
probe: functional TNS (ns)        -4.69        -2.20
probe: victim file write data     -65.5        -37.8
probe: ``_84092_`` enable         -75.5        -40.6
================================  ===========  ===========

grt-11, the global route of cts-15, has no overflow (M2 30.3%, M4 27.5%,
M6 19.4% of the tracks used) and reads setup -111.1 ps, TNS -13.8 ns,
hold +10.0 ps after its hold repair (grt-10 on cts-13: -165.6 ps,
-33.8 ns).

What is left
------------

The probe's worst functional endpoints on cts-15, by kind:

* scan hops into top flops' ``SI`` pins, also timed in functional mode
  (``u_dispatch.lookup_ack_interval[26]``, -74.7 ps);
* the enables of the root gate's copies (``u_top_gate.u_icg_5`` -68.2 ps,
  ``u_icg_3`` -59.9 ps, ``u_icg_9`` -49.4 ps);
* the merge's ``direct`` and ``lane_select`` registers (-65.6 ps to
  -21.2 ps);
* slice 0's reset pin from the centre's synchronizer (-45.6 ps);
* the fetch's read-data gate, whose enable comes from ``axi_rvalid``
  (-40.6 ps), and AXI outputs (-37.6 ps);
* the victim register file's write data (-37.8 ps).

The hold figure of the probe (-13.65 ps) was not read further. The port
registers' spread did not improve (74 over 45.5 ps against 67).
