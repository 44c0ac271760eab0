# Top congestion after placement

source flow/common/stage.tcl
source flow/top/macros.tcl
open_top_stage 6_detail

# route globally on the top's signal layers and keep nothing
set_routing_layers -signal M1-M7 -clock M1-M7
set markers $::env(FLOW_BUILD)/reports/6_detail_congestion.rpt
report_to 6_detail_congestion.txt [list global_route -allow_congestion -congestion_report_file $markers -verbose]
