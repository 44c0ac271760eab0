ICGx2_ASAP7_75t_L.v
drx_tile_pkg.sv
drx_clock_gate.sv
drx_nco.sv
drx_cordic.sv
drx_cic.sv
drx_farrow.sv
drx_coef_hold.sv
drx_word_port.sv
drx_reset_tree.sv
drx_lane.sv
drx_tile.sv
