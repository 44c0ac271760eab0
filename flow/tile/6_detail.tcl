# Tile detailed placement

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 5_place

# legalize and shorten wires by mirroring
detailed_placement
optimize_mirroring
check_placement -verbose

# Trace the chains after repair, which may have buffered their wires, and
# hold them to the scan rules.
set inputs [lmap port [get_ports {scan_in[*]}] { get_name $port }]
set outputs [lmap port [get_ports {scan_out[*]}] { get_name $port }]
check_south_chains 6_detail_chains.txt $inputs $outputs $::env(FLOW_CHAIN_LIMIT)

# join the supply pins of the new buffers
global_connect

# time the placed tile
estimate_parasitics -placement
report_to 6_detail_timing.txt {report_worst_slack -max}
report_to 6_detail_timing.txt {report_worst_slack -min}
report_to 6_detail_timing.txt {report_tns}
report_to 6_detail_timing.txt {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout}}
report_to 6_detail_timing.txt {report_checks -path_delay min -group_path_count 5}
report_to 6_detail_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to 6_detail_area.txt {report_design_area}
write_figures 6_detail_figures.txt
save_stage 6_detail

# route globally once to see the congestion, and keep no routes
set_routing_layers -signal M2-M6 -clock M2-M6
report_to 6_detail_congestion.txt {global_route -allow_congestion -verbose}
