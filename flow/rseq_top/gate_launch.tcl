# Launch flops under each slice's gate_en and core_rst_n pins
# gate_en goes straight to the slice's root clock gates, so the two flops
# that launch it, the OR after them and any inverter or buffer, stand in the
# top row right under the slice's clock pin, beside which gate_en enters. The
# slice's reset flop (slice_rst_n in the dispatch) feeds the slice's reset
# tree, whose setup time at the pin leaves the top about 290 ps at SS, and
# global placement left it up to 500 um away from the pin (place-25:
# 344 ps of wire, -187.9 ps), so it stands under the core_rst_n pin the same
# way. The flops were held there through global placement (launch_hold.tcl);
# here they and any buffer that placement put behind them are moved there
# again and released, so that detailed placement legalizes them.
source [file join [file dirname [info script]] launch_cells.tcl]
place_launch_cells PLACED
