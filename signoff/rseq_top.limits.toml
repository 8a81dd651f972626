# Rosarno-SEQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the planned 17,000

[limits]
ir_drop_pct = 1.8                  # this level's share of 2.4% (3% at 1.25 x full load)

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5, fakeregfile_32x46 = 1.5 }

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# register clock, functional mode
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drivers and loads on every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# header in, from the adjacent parser
[[timing.port]]
name = ["hdr_in_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# result out, to the adjacent receive DMA
[[timing.port]]
name = ["res_out_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# AXI master, to the host-memory cache across the die
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.500]

# register port, on reg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one header per cycle on hits, from the workload's all-hit phase
[[goal]]
figure = "bench_hit_throughput_pct"
min = 100.0

# each slice sustains one new miss every 31 cycles with a 1,000-cycle fetch,
# measured once its miss entries are all in use
[[goal]]
figure = "bench_miss_sustained_interval_cycles"
max = 31.0
