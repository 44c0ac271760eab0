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

# Put spare clusters on a grid of 26 by 20 um over the cells that hold
# registers, so that every register lies within 30 um of all the cells of
# one cluster once they are legalized.
source flow/common/spares.tcl
insert_spare_clusters 26 20
pair_revision_ties

# buffer the ports, then repair slew, load and setup on placed wires
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

report_to 5_place_timing.txt {report_worst_slack -max}
report_to 5_place_timing.txt {report_tns}
save_stage 5_place
