# Top detailed placement

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/macros.tcl
open_top_stage 5_place

# legalize and shorten wires by mirroring
detailed_placement
optimize_mirroring
check_placement -verbose

# Trace the top's chains after repair, which may have buffered their wires,
# and hold them to the scan rules: at most 500 flops a chain, every flop of
# the top on a chain, and both ends on the north edge.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set tile_master [[ord::get_db] findMaster drx_tile]
set tile_chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] { $mterm getName }] {scan_in\[*}]]
set first [expr {$tile_chains * [llength [instances_of drx_tile]]}]
set inputs {}
set outputs {}
for {set chain $first} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set chained 0
set lines {}
foreach chain [trace_chains $inputs $outputs] {
  lassign $chain input output count x y
  if {$count > 500} {
    error "$input has $count flops"
  }
  if {$y < $core_top} {
    error "$output is not on the north edge"
  }
  incr chained $count
  lappend lines [format "%-16s %-17s %4d flops  output at x %.2f um" $input $output $count [expr {$x / 1000.0}]]
}
lassign [count_scan_flops] flops spares
if {$chained != $flops} {
  error "$chained of $flops flops are on chains"
}
lappend lines "$chained flops on [llength $inputs] chains, and $spares spare flops off them"
write_report 6_detail_chains.txt $lines

# time the placed top
estimate_parasitics -placement
report_to 6_detail_timing.txt {report_worst_slack -max}
report_to 6_detail_timing.txt {report_worst_slack -min}
report_to 6_detail_timing.txt {report_tns}
report_to 6_detail_timing.txt {report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout}}
report_to 6_detail_timing.txt {report_checks -path_delay min -group_path_count 5}
report_to 6_detail_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to 6_detail_area.txt {report_design_area}
write_figures 6_detail_figures.txt
write_top_figures 6_detail_top_figures.txt
save_stage 6_detail
