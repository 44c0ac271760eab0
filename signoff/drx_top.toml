# drx_top sign-off configuration
include = "signoff/drx_top.limits.toml"
design = "$build/release/drx_top.json"
patience = 3

# aclk is clk divided by two at a clock gate, so both share edges
related_clocks = [["clk", "aclk"]]

# the build folder, which holds the release's copy of the RTL and bench
[vars]
build = "build"

[files]
synth = "$build/drx_top/1_synth.v"
def = "$build/drx_top/final.def"
gds = "$build/drx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drx_top_shift.sdc"]

# every port is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports carry no data in functional operation, and keep the converter
# ports' budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# In shift mode every port is timed at 40% of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "drx_tile"
lef = "$build/drx_tile/views/drx_tile.lef"
gds = "$build/drx_tile/final.gds"
lib = { slow = "$build/drx_tile/views/drx_tile_ss.lib", typical = "$build/drx_tile/views/drx_tile_tt.lib", fast = "$build/drx_tile/views/drx_tile_ff.lib" }

# the raw resets reach only their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "arst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a reset synchronizer of its own domain"

# With scan_en free in shift mode, capture cycles take the resets through
# the same synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "arst_n"]
modes = ["shift"]
reason = "asynchronous reset inputs, each sampled by a reset synchronizer of its own domain in capture cycles"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# release 1.1's power on the sustained workload, with each tile at its own
# run's figure, 14% below release 1.0, which release 1.3 keeps
[[goal]]
figure = "power_mw"
max = 330

# The identification register with release 1.3's revision, which the bench
# of the specification reads as a whole word only.
[[extra_bench]]
top = "drx_revision_tb"
files = ["tests/bench/drx_revision_tb.sv"]
plusargs = ["+revision=2"]
