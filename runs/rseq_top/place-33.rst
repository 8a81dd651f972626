Top placement: place-33, gate_en's reset term, output launch flops, long wires
===============================================================================

Changes since place-29, all in the top's placement flow and the merge unit:

* ``result_merge``: the direct result's one-hot table select is decoded per
  slice on the way in and formed from those registers (the RTL freeze
  record, changes after freeze); place-29's 23 worst endpoints were that
  select.
* ``split_reset_term`` (``launch_cells.tcl``): the reset flop's term in
  ``gate_en``'s input logic is tied to its out-of-reset value and ORed in
  beside the ``gate_en`` flop, which is exact because ``gate_en`` is 1
  whenever the reset term is.
* ``place_output_launch``: the north-edge outputs' launch flops and their
  single-fanout chains move under their pins before legalization.
* ``repair_design -max_wire_length 100`` before the setup repair.
* Each scan chain's last flop is the band-0 flop nearest its ``scan_out``
  pin.

Two runs of the same flow, 4 threads each, from synthesis:

=============  ===========================  ==============  ====================
run            slice views                  functional WNS  functional TNS
=============  ===========================  ==============  ====================
place-33a      placed slice (place_views)   -63.6 ps        -12.7 ns
place-33       routed slice, drt-16         -77.5 ps        -13.0 ns
=============  ===========================  ==============  ====================

TNS is over the worst 2,346 endpoints, as in earlier records. Hold at FF
before the tree: -10.1 ps (place-33a) and -10.9 ps (place-33).

Worst functional endpoints of place-33 (``3_place_top_functional.txt``)::

   -77.5  u_victims.write_base[8]/QN -> u_victims.axi_awaddr[62]/D
   -74.3  u_core_reset.u_sync.sync_out/QN -> axi_arvalid
   -73.6  u_dispatch.fill_state[0][1]/QN -> u_dispatch.gate_en[0]/D
   -73.4  u_victims.write_base[8]/QN -> u_victims.axi_awaddr[56]/D
   -73.2  u_merge.hold[0]/QN -> u_dispatch.resend_read_select[9]/D

Read from place-33a's paths report (the routed-view run's paths were not
read in full):

* ``axi_awaddr[62]`` (-63.6 ps): the victim buffer's 60-bit sum of the base
  and the key, ten adder levels, an OR5 carry tree over the upper bits and
  an XOR2x2 driving 25 fF to the launch flop, which now stands under its
  north-edge pin (160 ps of slew). The fetch unit's read address already
  adds the key to the low base bits only and picks the upper bits or their
  increment from flops; the same change in the victim buffer was written
  and not run, so it is not in the design.
* ``axi_rready`` (-60.8 ps): the synchronized core reset gates the output
  (``read_room && rst_n``), and reaches it through the reset's fanout tree
  against a 379 ps output budget.
* ``park_select`` (-58.9 ps): the park queue's ``nonempty`` flop stands far
  from the head select; its output crosses 400 ps of buffers before the
  16-entry head mux.
* ``list_ready[3]`` (-54.2 ps): ``parks_written`` through a compare and
  300 um of wire.

gate_en[0] (-113.9 ps on place-31) and axi_araddr[8] (-103.5 ps) are no
longer the worst against the placed slice's views; against the routed
slice's views gate_en[0] is again among them at -73.6 ps.
