# drx_top metal-only ECO sign-off configuration
include = "signoff/drx_top.limits.toml"
design = "$build/eco/drx_top/drx_top.json"
name = "drx_top_eco"
patience = 3

# aclk is clk divided by two at a clock gate, so both share edges
related_clocks = [["clk", "aclk"]]

# the build folder that holds the base (drx_top) and the ECO (eco/drx_top)
[vars]
build = "build"

[files]
synth = "$build/eco/drx_top/1_synth.v"
def = "$build/eco/drx_top/final.def"
gds = "$build/eco/drx_top/final.gds"

# The ECO changes metal and via layers alone, on the base's final layout.
[frozen]
start = "$build/drx_top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a functional change is made in metal alone: spare cells and revision tie cells are rewired, dead cells are left in place with their inputs tied, and no cell is added, moved or removed"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# The block's power goal of release 1.2 stands for a metal-only change,
# with each tile at its own run's figure.
[[goal]]
figure = "power_mw"
max = 330

# The identification register with the change's metal revision, which the
# bench of the specification reads as a whole word only.
[[extra_bench]]
top = "drx_revision_tb"
files = ["tests/bench/drx_revision_tb.sv"]
plusargs = ["+revision=2"]
