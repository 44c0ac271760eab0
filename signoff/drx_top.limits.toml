# drx_top limits from the specification
kind = "block"
kit = "asap7"

# twice the top's own 30,000 cells
cells = 60000

# core clock, 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

# AXI4-Lite clock, clk divided by two, and its forwarded copy
[[timing.clock]]
name = "aclk*"
modes = ["func"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# converter data
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.267]

# sequence event port, driven from across the die
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.367]

# link stream
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.267]

# AXI4-Lite, on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

# the top's share of the 3% drop, from the feed points on M9
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is counted at 3 mW
[power]
macro_mw.fakeram_256x64 = 3.0

# outline at RTL freeze: 16 tiles in a row under the spine, 6:1, die
# 1107.810 by 184.680 um
[[goal]]
figure = "die_area_um2"
max = 204600

# throughput, every coil at 375 MS/s in and up to 5 MS/s out
# The bounds sit just under 375 and 5 to allow for the rounding of the
# 0.66667 ns period, and still fail on a single lost cycle.
[[goal]]
figure = "bench_coil_in_msps"
min = 374.9

[[goal]]
figure = "bench_coil_out_msps"
min = 4.99

[[goal]]
figure = "bench_lost_words"
max = 0

# fixed latencies
[[goal]]
figure = "bench_event_latency_cycles"
max = 7

[[goal]]
figure = "bench_sample_latency_cycles"
max = 23
