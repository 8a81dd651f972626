# Routing capacity for global route
# The tag SRAM stands in the middle of the core, so the east ways' traffic
# to the middle logic passes under it and meets the tag array's pins on its
# west edge. With the platform's 25% derating on every layer, 110 tiles
# there stayed over capacity on the east-west layers. M4 and M6 get more of
# their tracks for that. M2 and M3 carry the cell pins, and the detailed
# router failed there when they were derated by only 20%, so they keep more
# room than the platform leaves. Over the SRAMs M6 is the only east-west
# layer, and there it has no pins to reach, so it keeps all of its tracks:
# on cts-17's tree 1,378 nets cross the tag SRAM's column, and with M6
# derated by 10% the trial route ended its 30 rounds with 33 tiles over
# (grt-15, after repair: 86); with M6 whole the same tree routed without
# overflow in 12 rounds.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0

# Slew and load repair after global route works to 25% under the limits.
# On drt-9 the extracted wires gave 17 pins up to 394 ps of slew against the
# sign-off's 320 ps (test_mode's branches to the clock gates' SE pins and two
# clock-gate enables), which this repair had seen under the limit; the ECO's
# repair of them on the routed database (drt-10) changed 63 nets, and their
# reroute left 13 violations.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 25

# Timing repair after global route works to wider margins than the tree's
# (cts.mk: 5 ps setup, 6 ps hold). On drt-13 the sign-off's extraction read
# 33 ps less setup slack than global route's wires on one clock-gate enable
# path (op5[0] to _64792_/ENA, -28.3 ps), and hold at FF on 29 input-port
# paths 9 ps worse than the flow's own extraction (-4.2 ps).
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(HOLD_SLACK_MARGIN) 14
