# Top global placement and timing repair

source flow/common/stage.tcl
source flow/top/macros.tcl
source flow/top/anchors.tcl
open_top_stage 4_scan

# place again for timing, from scratch, with the chains stitched
global_placement -timing_driven -density 0.6
release_anchors

# Clone the broadcast and reset registers that drive more than 32 loads,
# each copy placed among the loads that it takes over
source flow/common/clone.tcl

# buffer the ports, then repair slew, load and setup on placed wires
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

report_to 5_place_timing.txt {report_worst_slack -max}
report_to 5_place_timing.txt {report_tns}
save_stage 5_place
