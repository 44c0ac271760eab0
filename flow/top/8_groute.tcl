# Top global route

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/macros.tcl
source flow/top/clock.tcl
set ::clock_tree_built 1
open_top_corners 7_cts
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Signals and clocks route on M2 to M7. M1 holds the cells' own pins and
# rails, and M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M2-M7

# route with no overflow, which stops the stage where any remains
set markers $::env(FLOW_BUILD)/reports/8_groute_congestion.rpt
report_to 8_groute_congestion.txt [list global_route -congestion_iterations 100 -congestion_report_file $markers -verbose]

estimate_parasitics -global_routing
report_to 8_groute_timing.txt {report_worst_slack -max}
report_to 8_groute_timing.txt {report_worst_slack -min}

# The routes' wires differ from the estimates that the tree was built on,
# leaf by leaf, so bring the branches and leaves together again on the
# global routes as the tree stage did.
global_route -start_incremental
set ::parasitics -global_routing
set lines [balance_tree [tree_branches] 30.0 18.0]
lappend lines {*}[trim_branches [tree_branches]]
lappend lines "[trim_leaves] leaves of the register trees resized"
write_report 8_groute_balance.txt $lines
detailed_placement
global_connect
report_to 8_groute_congestion.txt {global_route -end_incremental -verbose}
estimate_parasitics -global_routing

# Repair slew, load, setup and hold on the global routes' parasitics. Setup
# aims 20 ps above met, because with a smaller aim the repair stopped short
# of met on the paths across the spine.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 1 {*}$::env(HOLD_REPAIR_OPTIONS)
rebuffer_bare_inputs

# legalize the repair's cells and route the nets that they touched
detailed_placement
check_placement -verbose
global_connect
report_to 8_groute_congestion.txt {global_route -end_incremental -verbose}

estimate_parasitics -global_routing
report_to 8_groute_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout}}
report_to 8_groute_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 20}
report_to 8_groute_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# add the overflow of the last route, which detailed routing checks before it starts
set report [open $::env(FLOW_BUILD)/reports/8_groute_congestion.txt]
set overflow ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
close $report
set figures [report_clock_tree 8_groute]
write_figures 8_groute_figures.txt [concat [list "overflow $overflow"] $figures]
write_top_figures 8_groute_top_figures.txt
save_stage 8_groute
