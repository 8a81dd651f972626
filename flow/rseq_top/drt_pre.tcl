# Layers of the detailed route
# Global route ran up to M8 (grt_pre.tcl) and left that range in the
# database; detailed routing keeps signals on M2 to M7 and clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
