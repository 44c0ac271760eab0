# Top detailed route

source flow/common/stage.tcl
source flow/top/macros.tcl
set ::clock_tree_built 1

# Start only from a global route without overflow and with timing nearly
# met, because detailed routing repairs neither. Setup may miss by up to 6%
# of the period at global route, since the routed and extracted top gained
# on it.
set global [read_figures 8_groute_figures.txt]
if {[dict get $global overflow] != 0} {
  error "global route left an overflow of [dict get $global overflow]"
}
if {[dict get $global setup_wns_ss_ps] < -40 || [dict get $global hold_wns_ff_ps] < -5} {
  error "timing at global route is too far from met: setup [dict get $global setup_wns_ss_ps] ps, hold [dict get $global hold_wns_ff_ps] ps"
}

open_top_corners 8_groute

# route on the global routes' guides, M2 to M7
detailed_route -output_drc $::env(FLOW_BUILD)/reports/9_droute_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [count_route_violations 9_droute_drc.rpt]
puts "router violations $violations"

# Save before extraction, which drops the router's patches.
save_stage 9_droute

# time the routed top on extracted parasitics
extract_parasitics -for_timing
report_to 9_droute_timing.txt {report_worst_slack -max}
report_to 9_droute_timing.txt {report_worst_slack -min}
report_to 9_droute_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout}}
report_to 9_droute_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 20}
report_to 9_droute_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_figures 9_droute_figures.txt [list "router_violations $violations"]
