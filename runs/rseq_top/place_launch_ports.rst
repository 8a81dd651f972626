Top placement: launch flops held at their pins, port buffers at the foot of the crossing
========================================================================================

Place-27 ended at -67.4 ps functional WNS at SS, against the -45 ps
placement target. Its worst paths and their causes, read from its paths
report and its database:

* ``gate_en[0]`` (-67.4 ps): the flop was moved under slice 0's clock pin
  only after global placement (``gate_launch.tcl``), so its input cone stayed
  where the flop's old spot had pulled it (from ``miss_credit`` at
  x = 582 um to an AND5 at 332 um, an OR5 at 520 um and the flop at 112 um).
* AXI outputs (``axi_awaddr[49]`` -53.7 ps, ``axi_araddr[19]`` -52.2 ps):
  the last buffer of ``axi_awaddr[49]`` stood at (700, 5) um, 126 um east
  and 154 um south of its pin on the north edge, so 280 um of wire, much of
  it over slice 2 where no buffer can go, took 195 ps.
* ``scan_out[1]`` (-51.5 ps, timed in func mode too): chain 1 ended on a
  flop 409 um east of its pin.
* The merge's direct select from slice 0's ``resp_id`` (-59.0 ps): the
  slice's output at 193 ps, 270 ps of buffered wire to the merge and ten
  logic levels.

Changes
-------

* ``launch_hold.tcl`` (before global placement): the launch flops of each
  slice's ``gate_en`` and ``core_rst_n`` are placed under their pins with
  status FIRM, so that global placement pulls their cones toward the pins;
  ``gate_launch.tcl`` releases them before legalization. The procedures
  moved to ``launch_cells.tcl``. The first try used the status name FIXED,
  which odb does not know (``Unknown placement status``); FIRM is the
  database's name for a fixed cell.
* ``place_repair.tcl``: the buffers of the north-edge ports go to the top
  row under their pins (414 of 424 ports have a buffer of their own), then
  are legalized before the setup repair.
* ``scan_stitch.tcl``: the last band of each core chain is ordered back from
  its ``scan_out`` pin, so that the chain ends on the flop of its segment
  nearest the pin.

Both runs were made in a scratch work folder from synthesis on, with the
slice's drt-12 views (place-27 used earlier views of the slice after its
clock tree, whose ``resp_id`` output came at 193 ps; drt-12's at 175 ps),
4 threads.

place-28
--------

With the port buffers moved but not legalized before the repair::

    Before placement repair: setup WNS -252.8 ps, TNS -80914.7 ps
    repair_timing final: WNS -65.184 ps
    After placement repair: setup WNS -152.0 ps, TNS -8246.8 ps, 17 cells added

The legalization after the repair undid it for the AXI outputs
(``axi_awaddr[55]`` -152.0 ps: an INVx1 left driving 24 fF into the moved
BUFx6f). The held launch flops did what they were meant to: ``gate_en[0]``
came to -46.2 ps (from -67.4), and the merge's direct select to -47.1 ps.

place-29
--------

place-28's database after resizing (``3_4_place_resized.odb``), with the
port buffers legalized before the repair (``do-3_5_place_dp`` onward and the
place report)::

    Before placement repair: setup WNS -255.7 ps, TNS -85379.6 ps
    After placement repair: setup WNS -75.3 ps, TNS -2350.2 ps, 16 cells added
    slow  functional setup WNS    -75.3 ps
    slow  functional setup TNS    -2350.2 ps over the worst 2346 endpoints

=========================================  =========  =========  =========
worst functional path, ps                  place-27   place-28   place-29
=========================================  =========  =========  =========
all                                        -67.4      -152.0     -75.3
``gate_en[0]``                             -67.4      -46.2      -46.0
AXI outputs                                -53.7      -152.0     -35.7
``scan_out``                               -51.5      -68.8      -57.6
merge direct select from slice 0 or 3      -59.0      -47.1      -75.3
functional TNS, worst 2,346 endpoints, ns  -5.5       -8.2       -2.4
endpoints worse than -45 ps                21         45         25
=========================================  =========  =========  =========

So the gate enables, the AXI outputs and the merge's lane selects into the
dispatch are inside the target on place-29, and total negative slack fell
by more than half. 23 of the 25 endpoints beyond -45 ps are the merge's
direct select (``direct_select_next`` in ``result_merge.sv``) from slice 0's
and slice 3's ``resp_id``: the slice's output at 175 ps, about 280 ps of
wire from the outer slices' pins to the merge in the middle, and ten logic
levels (the replayed-flag lookup by ``resp_id``, the priority between the
slices, and the decode of ``resp_id`` into the select). Their worst moved
from -59.0 ps to -75.3 ps with the merge's place; placement cannot shorten
both outer slices' wires at once, so this path needs fewer logic levels
after the slices' pins (for example the decode and the replayed-flag lookup
formed per slice beside its pins, or a register stage), which is an RTL
change. The other two are ``scan_out[2]`` (-57.6 ps: chain 2's segment of
the last band holds no flop near the west edge, so its last flop stands at
x = 505 um) and ``gate_en[0]`` at -46.0 ps.

The placement target stays open at -75.3 ps. These runs were not carried
to the clock tree or routing; the routed top (drt-5) comes from place-27.
