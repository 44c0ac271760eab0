# drx_tile limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 18,000 cells
cells = 36000

# core clock, 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# the tile's share of the 3% drop, from its own supply pins
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# outline at RTL freeze: a core at 68% utilization, die 61.938 by 124.200 um
[[goal]]
figure = "die_area_um2"
max = 7700
