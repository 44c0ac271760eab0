# drx_tile sign-off configuration
include = "signoff/drx_tile.limits.toml"
design = "designs/drx_tile.json"

[files]
synth = "build/drx_tile/1_synth.v"
def = "build/drx_tile/final.def"
gds = "build/drx_tile/final.gds"

# The tile's budgets follow the top: 40% of the period for a wire between a
# spine register and the tile's north edge, and the block's converter budget
# on the south edge.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/drx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drx_tile_shift.sdc"]

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["cfg_addr[4]"]
reason = "the lane bit of the configuration address selects nothing with one lane a tile"

[[allow]]
what = "unread_input"
names = ["cic_rate_shift[4]"]
reason = "the lanes use s(R) - 10, which lies in 0 to 12, so the subtraction modulo 16 reads only the low four bits"

# The tile is tested where it stands, in the top's bench, whose RTL holds the
# top's SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The top replaces bits 15:0 of every tile word, so only a bench at the
# tile's own ports sees the bits that its word port must hold at zero.
[[extra_bench]]
top = "drx_tile_tb"
files = ["tb/drx_tile_tb.sv"]
plusargs = ["+test=word_port"]

# release 1.1 power on the sustained workload, 5% below release 1.0
[[goal]]
figure = "power_mw"
max = 16.9
