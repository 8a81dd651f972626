# Rosarno-SEQ slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.6                  # this level's share of 2.4% (3% at 1.25 x full load)

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 56% utilization of the frozen RTL's routed area
# (core 215.03 x 107.73 um, die 217.19 x 109.89 um); it never grows.
[[goal]]
figure = "die_area_um2"
max = 23867
