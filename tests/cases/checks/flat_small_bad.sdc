# A period shorter than the path through the block's four buffers (ps)
create_clock -name clk -period 60 [get_ports clk]
