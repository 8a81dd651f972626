# Routing layers for global route
# The global router takes a macro's obstruction on the layer just below its
# top routing layer up to that top layer too. The slice's abstract blocks
# M1 to M6, so with M7 on top the router saw no M7 over any slice, and every
# AXI net that crosses the slice row overflowed. Global route therefore runs
# up to M8, which is given no capacity, so signals stay on M2 to M7 with M7
# open over the slices between their straps. Detailed routing gets M2 to M7
# on its own command line (route.mk).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Routing capacity
# drt-6 left 26,606 violations, 14,585 of them in the 80 um of spine around
# the gap between slices 1 and 2 (x 390 to 470 um), on M2, M3 and M4 alike
# (end-of-line keep-outs, spacings and shorts), while M5 carried 6.9% of its
# tracks and M7 4.1%. M4 and M5 had kept all their tracks to clear the
# channel mouth between slices 1 and 2, so the global route could fill the
# spine's M4 to the last track. With M2 at 0.35, M3 at 0.30, M4 at 0.10 and
# M5 at 0.05, cts-15's tree routes globally with 10 overflows and 34% more
# wire on M5 to M7. A cut on the hotspot alone (M2 and M3 at 0.35, M4 at
# 0.15) still had overflow after about 30 rounds and was stopped, so the
# demand there comes with the placement and the capacities alone do not
# move it.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
