# Launch flops held under their slice pins through global placement
# On place-27 the gate_en flop stood where global placement left it and was
# moved under slice 0's clock pin only afterwards (gate_launch.tcl), so its
# input cone stayed where the old spot had pulled it: from miss_credit at
# x = 582 um to an AND5 at x = 332 um, an OR5 at x = 520 um and then the flop
# at x = 112 um, the worst path of the placement (-67.4 ps). Held at their
# final spot from the start, the flops pull their cones toward the pins.
source [file join [file dirname [info script]] launch_cells.tcl]
place_launch_cells FIRM
