# Rosarno-SEQ top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk, asynchronous to the core
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file views are typical only, so their own delays get 10% each way.
set regfiles [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $regfiles
set_timing_derate -late -cell_delay 1.10 $regfiles

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Test controls are held low in functional use. With test_mode high, each
# reset bypasses its synchronizer and reaches the handshake outputs straight
# from the port.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Header in, from the parser
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 340 [get_ports {hdr_in_valid hdr_in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {hdr_in_valid hdr_in_data*}]
set_output_delay {*}$core_outside -max 340 [get_ports hdr_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_in_ready]

# Result out, to the receive DMA
set_input_delay {*}$core_outside -max 360 [get_ports res_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_out_ready]
set_output_delay {*}$core_outside -max 360 [get_ports {res_out_valid res_out_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_out_valid res_out_data*}]

# AXI master, to the host-memory cache
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 480 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 500 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Register port, on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 4000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata*}]

# Resets
# Both resets are asynchronous at the port and reach the logic through a
# two-flop synchronizer, or straight through its bypass in test mode. They
# carry no clock, so each is bounded by one core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# core_rst_n also gates the AXI valids at the port, without a synchronizer,
# so that they fall as soon as the reset arrives. The interconnect is reset
# by the same core_rst_n, so no clocked receiver samples that fall. When the
# reset rises, the registers behind the valids are still held clear by the
# synchronized reset for two to three more cycles, so the rise changes no
# valid. Neither edge has a path that a clock samples.
set_false_path -from [get_ports core_rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]

# Register bridge crossings
# The request and acknowledge levels cross in two-flop synchronizers, and the
# address, write data and read data are held stable in flops while the level
# crosses. Every path between the bridge's reg_clk flops and the core is
# bounded by one core period and has no hold check, because the launching flop
# never changes near the capture.
set bridge_reg_flops {}
foreach flop [all_registers -clock reg_clk] {
  if {[string match u_csr_bridge* [get_full_name $flop]]} {
    lappend bridge_reg_flops $flop
  }
}
set_max_delay 909 -ignore_clock_latency -from $bridge_reg_flops -to [get_clocks core_clk]
set_false_path -hold -from $bridge_reg_flops -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $bridge_reg_flops
set_false_path -hold -from [get_clocks core_clk] -to $bridge_reg_flops
