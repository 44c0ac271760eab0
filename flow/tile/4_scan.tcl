# Tile scan chains

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 3_pdn

# place once for wire length alone, to find where the flops lie
global_placement -density [placement_density]
set block [ord::get_db_block]

# Cut the flops into strips of equal count from west to east, one chain a
# strip, to match the scan pins of the floorplan.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set chains [llength [get_ports {scan_in[*]}]]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $::env(FLOW_CHAIN_LIMIT)} {
  error "[llength $flops] flops on $chains chains make $length a chain, over the limit of $::env(FLOW_CHAIN_LIMIT)"
}
puts "stitching [llength $flops] flops into $chains chains of at most $length"

# link each chain up the west half of its strip and back down the east half
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order [lmap entry [concat $west $east] { lindex $entry 2 }]
  set count [link_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order]
  lappend report [format "chain %2d  %4d flops  x %.2f to %.2f um" $chain $count \
    [expr {[lindex $members 0 0] / 1000.0}] [expr {[lindex $members end 0] / 1000.0}]]
}
write_report 4_scan_chains.txt $report

save_stage 4_scan
