`verilator_config
// The clock gate cell model holds its enable in a latch
lint_off -rule LATCH -file "*ICGx2_ASAP7_75t_L.v"
// Each unit uses only some of the tile package constants
lint_off -rule UNUSEDPARAM -file "*drx_tile_pkg.sv"
