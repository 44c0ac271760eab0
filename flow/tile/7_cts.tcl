# Tile clock tree

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 6_detail {SS FF}

# estimate clock wires on M5, as the later stages do
set_wire_rc -clock -layer M5

# Build one tree from the clk pin at the middle of the north edge, where the
# top's tree taps the tile, over the flops and the clock gates. Bounding
# the skew keeps the tree balanced, because the builder otherwise spends
# skew on data paths, and the port registers must stay within 30 ps of the
# mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 20 -max_slew 45
report_cts -out_file $::env(FLOW_BUILD)/reports/7_cts_tree.txt

# legalize the tree's buffers
detailed_placement

# Stitch the chains again by clock leaf, since hold on a shift path between
# two leaves otherwise costs a buffer or more, and trace them after it.
set inputs [lmap port [get_ports {scan_in[*]}] { get_name $port }]
set outputs [lmap port [get_ports {scan_out[*]}] { get_name $port }]
set lengths [stitch_by_clock_leaf $inputs $outputs $::env(FLOW_CHAIN_LIMIT)]
puts "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Read the constraints again with the tree built, so that the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# report insertion delay and skew at each corner
foreach corner {ss ff} {
  report_to 7_cts_clock.txt [list report_clock_latency -scenes $corner -digits 1]
  report_to 7_cts_clock.txt [list report_clock_skew -setup -scenes $corner -digits 1]
  report_to 7_cts_clock.txt [list report_clock_skew -hold -scenes $corner -digits 1]
}
report_to 7_cts_clock.txt {report_check_types -max_slew -violators}
write_report 7_cts_insertion.txt [list \
  [format "insertion_ss_ps %.1f" [mean_clock_arrival clk ss]] \
  [format "insertion_ff_ps %.1f" [mean_clock_arrival clk ff]]]

# Repair setup, then hold, with both corners loaded. The hold margin covers
# what routing and the top's flat timing take from hold inside the tile.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# legalize the repair's cells and join their supply pins
detailed_placement
check_placement -verbose
global_connect

# trace the chains with their hold buffers
check_south_chains 7_cts_chains.txt $inputs $outputs $::env(FLOW_CHAIN_LIMIT)

estimate_parasitics -placement
report_to 7_cts_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout}}
report_to 7_cts_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 10}
report_to 7_cts_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_figures 7_cts_figures.txt
save_stage 7_cts
