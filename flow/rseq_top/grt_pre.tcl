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
# The cells' pins are reached on M2 and M3, which keep the platform's 25%.
# Across the spine between slices 1 and 2 the placed design needs about 74%
# of the raw M4 tracks. A gcell holds about eleven M4 tracks, and the router
# rounds each edge's adjusted capacity down, so 10% on M4 cost two tracks in
# eleven; at the mouth of the channel between slices 1 and 2 that was the
# spine's whole shortfall (five-round trials in the run record of the
# channel mouth: 92 overflows with M4 at 0.10 and M5 at 0.15, 6 with both
# at 0). M4 and M5 therefore keep all their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
