# Tile finish

source flow/common/stage.tcl
source flow/common/scan.tcl
set ::clock_tree_built 1
open_stage 9_droute {SS FF}
set build $::env(FLOW_BUILD)

# fill every empty site of the rows and join the fillers' supply pins
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# Check placement, routing, antennas, the grid and the chains. A fault here
# stops the stage, because the layout would go to sign-off with it.
check_placement -verbose
set violations [count_route_violations 10_finish_drc.rpt]
if {$violations > 0} {
  error "$violations router violations in the finished tile"
}
set unrouted [count_unrouted_nets]
if {$unrouted > 0} {
  error "$unrouted nets of the finished tile have no wire"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations in the finished tile"
}
report_to 10_finish_grid.txt {check_power_grid -net VDD}
report_to 10_finish_grid.txt {check_power_grid -net VSS}
set inputs [lmap port [get_ports {scan_in[*]}] { get_name $port }]
set outputs [lmap port [get_ports {scan_out[*]}] { get_name $port }]
check_south_chains 10_finish_chains.txt $inputs $outputs $::env(FLOW_CHAIN_LIMIT)

# Write the database, DEF and netlist, which the extraction reads. The
# netlist leaves out the fillers, which have no pins.
save_stage 10_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v

# Extract once, as sign-off does, since the kit has one set of rules, and
# read the file for each corner on its own, because one reading for both
# left fast-corner hold a few ps off sign-off's.
extract_final

# time the finished tile at both corners
report_to 10_finish_timing.txt {report_worst_slack -max}
report_to 10_finish_timing.txt {report_worst_slack -min}
report_to 10_finish_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout}}
report_to 10_finish_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout}}
report_to 10_finish_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {ss ff} {
  report_to 10_finish_clock.txt [list report_clock_latency -scenes $corner -digits 1]
  report_to 10_finish_clock.txt [list report_clock_skew -setup -scenes $corner -digits 1]
}
write_figures 10_finish_figures.txt [list \
  "router_violations $violations" \
  "unrouted_nets $unrouted" \
  "antenna_violations $antennas" \
  [format "insertion_ss_ps %.1f" [mean_clock_arrival clk ss]] \
  [format "insertion_ff_ps %.1f" [mean_clock_arrival clk ff]]]
