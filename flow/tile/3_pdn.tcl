# Tile power grid

source flow/common/stage.tcl
open_stage 2_floorplan

# join the supply pins of every cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The rails follow the rows on M1 and M2. Pairs of straps on M5 and M6 at a
# pitch of 20 rows keep every cell within 2.7 um of a strap, so the tile's
# own drop stays far below its 1% share. The M6 straps are the tile's supply
# pins, which the top's mesh reaches from above.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

report_to 3_pdn_check.txt {check_power_grid -net VDD}
report_to 3_pdn_check.txt {check_power_grid -net VSS}
save_stage 3_pdn
