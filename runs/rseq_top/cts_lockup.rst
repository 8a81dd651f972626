Top: lockup latches on their slice's clock, register files fed again after the slew step
=========================================================================================

Runs cts-15, grt-11 and cts-16 of the top, on place-44 (59 um spine, the signed-off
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

Latches after slice 3 (cts-16)
------------------------------

The probe's worst path on cts-15 started at a latch after slice 3::

    Startpoint: u_slice3_lockup_out_7 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_dispatch.lookup_ack_interval[26]$_DFFE_PP_ (SI)
     1300.79  u_slice3_lockup_out_7/CLK (DLLx3_ASAP7_75t_L)
     1498.20  data arrival time
     1423.49  data required time
      -74.70  slack (VIOLATED)

These eight latches were still on the register tree, 846 ps in, while the
flop they feed is clocked at 531 ps. cts-16 hangs them, like the others,
on a ``BUFx4`` from the net of slice 3's clock pin (32 latches in four
groups). Data from slice 3 then passes the latch while it is open, and
the half cycle from its opening edge to the top's flop has about 480 ps
to spare at SS. Worked out from the arrivals of cts-15's paths, the hold
check from the latch to that flop should keep about 50 ps at SS; it was
not read on cts-16.

A first run of cts-16 stopped in the second placement of the register
file feeds, which took the feeds' own nets as candidates (they are on
the tree after the first placement): one feed joined a net below itself
and left its register file without a clock. The second placement now
skips the feeds' nets; cts-15 had not chosen such a net.

================================  ===========  ===========
figure                            cts-15       cts-16
================================  ===========  ===========
flow: setup after repair (ps)     -79.3        -79.6
flow: setup TNS (ns)              -3.17        -7.92
port registers over 45.5 ps       74 of 733    74 of 733
probe: functional setup (ps)      -74.70       -61.15
probe: functional TNS (ns)        -2.20        -3.93
================================  ===========  ===========

The scan hop is gone from the list, and the worst functional path is now
the merge's ``direct[1]`` from slice 0's ``resp_id`` (-61.2 ps). The TNS
rose in both views although no endpoint of the change is among the
failing ones; the tree builder built a different tree without the eight
latches, and where the extra TNS lies was not read. cts-16 was not
routed.

test_mode's slew
----------------

drt-6 reached sign-off with 29.4 ns of slew on test_mode's net at the
clock gates' test enables (842 pins over the limit at SS). A probe on
cts-15's database ran ``repair_design`` twice: with test_mode under case
analysis (as the flow's constraints have it) it left the net as it was;
with the case lifted it put 24 buffers on two nets and no slew stayed
over the limit. The placement's repair (``place_repair.tcl``) and the
tree step's (``cts_post.tcl``) now lift the case for ``repair_design``
alone. This change has not yet been run in a placement or a tree step.
