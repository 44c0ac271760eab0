# Tile metal-only ECO

source flow/common/stage.tcl
source flow/common/metal_eco.tcl
set ::clock_tree_built 1
file mkdir $::env(FLOW_BUILD)/reports
read_kit {SS FF}
read_db $::env(ECO_BASE)
bar_cells
read_constraints

# signals and clocks on M2 to M6, as the tile's routes
eco_run $::env(ECO_PATCH_TCL) {M2 M6} $::env(METAL_ECO_HOLD_MARGIN)
