# Tile global placement and timing repair

source flow/common/stage.tcl
open_stage 4_scan

# place again for timing, from scratch, with the chains stitched
global_placement -timing_driven -density [placement_density]

# Clone the broadcast and reset registers that drive more than 32 loads,
# each copy placed among the loads that it takes over
source flow/common/clone.tcl

# Put spare clusters 14 um apart, so that every register lies within 20 um
# of all the cells of one cluster once they are legalized.
source flow/common/spares.tcl
insert_spare_clusters 14 14

# buffer the ports, then repair slew, load and setup on placed wires
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# join the supply pins of the new buffers
global_connect

report_to 5_place_timing.txt {report_worst_slack -max}
report_to 5_place_timing.txt {report_tns}
save_stage 5_place
