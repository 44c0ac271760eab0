# drx_tile metal-only ECO sign-off configuration
include = "signoff/drx_tile.limits.toml"
design = "designs/drx_tile.json"
name = "drx_tile_eco"

# the build folder that holds the base (drx_tile) and the ECO (eco/drx_tile)
[vars]
build = "build"

[files]
synth = "$build/eco/drx_tile/1_synth.v"
def = "$build/eco/drx_tile/final.def"
gds = "$build/eco/drx_tile/final.gds"

# The ECO changes metal and via layers alone, on the base's final layout.
[frozen]
start = "$build/drx_tile/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a functional change is made in metal alone: spare cells are rewired, dead cells are left in place with their inputs tied, and no cell is added, moved or removed"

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
