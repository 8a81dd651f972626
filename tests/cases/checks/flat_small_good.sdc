# A period that every path of the small block meets (ps)
create_clock -name clk -period 1000 [get_ports clk]
