# Top metal-only ECO

source flow/common/stage.tcl
source flow/common/metal_eco.tcl
set ::clock_tree_built 1
file mkdir $::env(FLOW_BUILD)/reports

# the base at both corners, each with its own tile view
read_kit {SS FF}
foreach corner {ss ff} {
  read_liberty -corner $corner $::env(TOP_TILE_LIB_[string toupper $corner])
  read_liberty -corner $corner $::env(TOP_SRAM_LIB)
}
read_db $::env(ECO_BASE)
bar_cells
read_constraints

# signals and clocks on M2 to M7, as the top's routes
eco_run $::env(ECO_PATCH_TCL) {M2 M7} $::env(METAL_ECO_HOLD_MARGIN)
