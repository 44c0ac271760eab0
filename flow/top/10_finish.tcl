# Top finish

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/macros.tcl
source flow/top/clock.tcl
set ::clock_tree_built 1
open_top_corners 9_droute
set build $::env(FLOW_BUILD)

# fill every empty site of the rows and join the fillers' supply pins
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# Check placement, routing, antennas and the grid. A fault here stops the
# stage, because the layout would go to sign-off with it.
check_placement -verbose
set violations [count_route_violations 10_finish_drc.rpt]
if {$violations > 0} {
  error "$violations router violations in the finished top"
}
set unrouted [count_unrouted_nets]
if {$unrouted > 0} {
  error "$unrouted nets have no wire in the finished top"
}
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations in the finished top"
}
report_to 10_finish_grid.txt {check_power_grid -net VDD}
report_to 10_finish_grid.txt {check_power_grid -net VSS}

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

# time the finished top at both corners
report_to 10_finish_timing.txt {report_worst_slack -max}
report_to 10_finish_timing.txt {report_worst_slack -min}
report_to 10_finish_timing.txt {report_tns}
report_to 10_finish_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 30 -fields {slew cap fanout}}
set registers [all_registers]
report_to 10_finish_timing.txt [list report_checks -path_delay max -scenes ss -from $registers -to $registers \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout}]
report_to 10_finish_timing.txt {report_checks -path_delay max -scenes ff -group_path_count 5 -fields {slew cap fanout}}
report_to 10_finish_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 30 -fields {slew cap fanout}}
report_to 10_finish_timing.txt {report_checks -path_delay min -scenes ss -group_path_count 5 -fields {slew cap fanout}}
report_to 10_finish_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach scene {ss ff} {
  report_to 10_finish_clock.txt [list report_clock_latency -scenes $scene -digits 1]
  report_to 10_finish_clock.txt [list report_clock_skew -setup -scenes $scene -digits 1]
  report_to 10_finish_clock.txt [list report_clock_skew -hold -scenes $scene -digits 1]
}
set figures [report_clock_tree 10_finish]
write_figures 10_finish_figures.txt [concat [list "router_violations $violations" "unrouted_nets $unrouted" "antenna_violations $antennas"] $figures]
write_top_figures 10_finish_top_figures.txt
