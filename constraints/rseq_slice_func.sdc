# Rosarno-SEQ slice, functional mode for sign-off (ps), read after the main file
# The flow reads the main file alone, with the test controls free, so that
# timing repair sees the scan-enable paths that shift mode also needs. Sign-off
# reads this file on top of it.
source /opt/signoff/sdc.tcl

# Test controls are held low in functional use: scan_en selects each flop's
# functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode low leaves each clock gate to its enable.
set_case_analysis 0 [get_ports test_mode]

# Root gate enable against the mean clock arrival
# The sign-off counts a port's budget from the registers' mean clock arrival
# and takes no clock gate as a register clocked apart, so the 250 ps of
# gate_en count from the mean here. The root gate's clock pin runs ahead of
# the mean, so both edges come later than in the flow's budget from the
# gate's own clock pin: less setup time for the gate, and a later earliest
# arrival for hold, which still holds the limit's 0 ps from the mean.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 250 [get_ports gate_en]
set_input_delay {*}$outside -min 0 [get_ports gate_en]
