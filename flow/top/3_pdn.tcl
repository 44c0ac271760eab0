# Top power grid

source flow/common/stage.tcl
source flow/top/macros.tcl
open_top_stage 2_floorplan

# join the supply pins of every cell, tile and SRAM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The top's cells hang on M1 and M2 rails, fed from M5 and M6 straps as in
# the tile. M7 straps join the M6 straps of the spine and every tile's M6
# supply pins to the mesh of M8 and M9, which covers the whole die and whose
# M9 straps are the block's supply pins. Cuts above M6 get their own pitch,
# since the default arrays break the spacing of V6 and V8.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 43.2 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each tile's M6 supply pins to the M7 straps above it. The halo ends
# the core's M5 and M6 straps clear of the tile, because a strap that
# stopped on its edge came within the M6 spacing of its obstruction.
define_pdn_grid -name tile -macro -cells drx_tile -halo 0.5
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# join each SRAM's M4 supply pins to the M5 straps over it
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

report_to 3_pdn_check.txt {check_power_grid -net VDD}
report_to 3_pdn_check.txt {check_power_grid -net VSS}
save_stage 3_pdn
