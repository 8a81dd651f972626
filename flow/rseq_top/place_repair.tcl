# Setup repair on the legal placement, at SS with the placement's wire estimate
# Placement alone leaves the spine's long wires as the placer drew them: a
# reset or enable that fans out along 800 um of spine reaches its far loads
# through whatever repair_design gave it for slew and load, and the AXI
# ports' buffers keep the smallest size. This step sizes, rebuffers and
# clones on the worst setup paths, then legalizes again. Hold is left to the
# step after the clock tree, where the tree's latency is known.
set block [ord::get_db_block]
estimate_parasitics -placement

# scan_en and test_mode hold one value in each sign-off mode (the flow times
# them at the core clock only so that the shift paths get hold repair), so
# their fanout is no setup target here. The false path lives only in this
# session; the written constraints keep them timed.
set_false_path -from [get_ports {scan_en test_mode}]

# The north-edge ports' buffers go to the foot of their crossing first
# (launch_cells.tcl). On place-27 the last buffer of axi_awaddr[49] stood at
# (700, 5) um, 126 um east and 154 um south of its pin, and its wire to the
# pin took 195 ps of the path's -53.7 ps.
# They are legalized before the repair: on place-28, where the repair ran
# with the 414 moved buffers not yet legal, it brought the worst path to
# -65.2 ps, and the legalization after it left axi_awaddr[55] at -152.0 ps.
# Before them, the north-edge outputs' launch flops move under their pins
# (launch_cells.tcl).
source [file join [file dirname [info script]] launch_cells.tcl]
place_output_launch
place_port_feet
detailed_placement
estimate_parasitics -placement

# Test controls under case analysis get no port buffer (buffer_ports skips
# them), and repair_design then leaves their nets on the port's own wire:
# test_mode, which drives 347 clock-gate test enables and reset muxes along
# the spine, read 19.3 ns of slew at SS after placement's resize (topC, the
# 59 um floorplan), and drt-5 failed sign-off's electrical check with
# 18.6 ns on the same kind of pins. Each such port gets a buffer beside its
# pin, so that repair_design below rebuffers the net behind it.
foreach port_name {scan_en test_mode} {
  set port_net [[$block findBTerm $port_name] getNet]
  set port_loads [llength [$port_net getITerms]]
  if { $port_loads > 1 } {
    set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
    set port_y [ord::dbu_to_microns [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port_name -location [list $port_x $port_y] \
      -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
    utl::info FLW 978 "$port_name: buffer after the port for its $port_loads loads"
  }
}

# Long wires get repeaters before the setup repair (PLACE_MAX_WIRE_LENGTH):
# the repair sized and rebuffered only the worst paths, and left single
# buffers driving 300 um of spine on place-30.
set before_cells [llength [$block getInsts]]
# The buffer alone does not do it: repair_design passes over a net held
# constant by case analysis (test_mode's net reached drt-6's sign-off with
# 29.4 ns of slew), so the case is lifted for the repair.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) -verbose
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
utl::info FLW 944 "[expr {[llength [$block getInsts]] - $before_cells}] cells added for wires over\
  $::env(PLACE_MAX_WIRE_LENGTH) um"

set before_cells [llength [$block getInsts]]
set before_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 941 [format "Before placement repair: setup WNS %.1f ps, TNS %.1f ps" $before_wns $before_tns]

# Buffer removal stays off: on place-35 the repair took 190 buffers out,
# among them the repeaters that repair_design had put on long spine wires,
# and left u_early_headers.list_tail[5]'s input on one BUFx12 driving 300 um
# (51.6 fF, 281 ps into an AO21), the worst path at -223.3 ps.
repair_timing_helper -setup -repair_tns $::env(PLACE_REPAIR_TNS_PERCENT) -skip_buffer_removal

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 942 [format "After placement repair: setup WNS %.1f ps, TNS %.1f ps, %d cells added" \
  $after_wns $after_tns [expr { [llength [$block getInsts]] - $before_cells }]]
