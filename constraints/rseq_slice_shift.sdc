# Rosarno-SEQ slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every flop shifts from its scan input while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open during shift.
set_case_analysis 1 [get_ports test_mode]

# Operations, fill beats, slot grants and credits from the dispatch
set outside [at_mean_arrival core_clk]
set dispatch_ports [get_ports {core_rst_n lookup_* fill_* slot_* replay_credit miss_credit}]
set_input_delay {*}$outside -max 450 $dispatch_ports
set_input_delay {*}$outside -min 0 $dispatch_ports

# Responses, replay and miss requests to the merge and fetch units
set response_ports [get_ports {resp_* replay_valid replay_head* replay_tail* miss_valid miss_entry* miss_set* miss_tag* miss_idle}]
set_output_delay {*}$outside -max 450 $response_ports
set_output_delay {*}$outside -min 0 $response_ports

# Root gate enable
# gate_en goes straight to the root clock gate. The sign-off counts a port's
# budget from the registers' mean clock arrival and takes no clock gate as a
# register clocked apart, so its 250 ps count from the mean (the functional
# sign-off file says the same).
set_input_delay {*}$outside -max 250 [get_ports gate_en]
set_input_delay {*}$outside -min 0 [get_ports gate_en]
