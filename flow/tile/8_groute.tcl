# Tile global route

source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage 7_cts {SS FF}

# Signals and clocks route on M2 to M6. M1 holds the cells' own pins and
# rails, and M6 also carries the supply straps that are the tile's pins.
set_routing_layers -signal M2-M6 -clock M2-M6

# route with no overflow, since any that remains stops the stage
report_to 8_groute_congestion.txt {global_route -congestion_iterations 100 -verbose}

# repair slew, load, setup and hold on the global routes' parasitics
estimate_parasitics -global_routing
report_to 8_groute_timing.txt {report_worst_slack -max}
report_to 8_groute_timing.txt {report_worst_slack -min}
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8

# legalize the repair's cells and route the nets that they touched
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -verbose

# The kit's technology LEF has no antenna rules, so this repairs only where a check finds one
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
  puts "antenna check left [check_antennas] violations"
}

estimate_parasitics -global_routing
report_to 8_groute_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout}}
report_to 8_groute_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 10}
report_to 8_groute_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Read the route's overflow from its report for the figures, which the
# detailed route checks before it starts.
set report [open $::env(FLOW_BUILD)/reports/8_groute_congestion.txt]
set overflow ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $report
write_figures 8_groute_figures.txt [list "overflow $overflow"]
save_stage 8_groute
