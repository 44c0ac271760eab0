# Top scan chains

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/macros.tcl
source flow/top/pins.tcl
open_top_stage 3_pdn

# The spine is mostly empty, so a density near that of the tile keeps each
# unit's cells together instead of spreading them along the whole spine.
set density 0.6

# place once for wire length alone, to find where the flops lie
global_placement -density $density

# Cut the top's flops into strips of equal count from west to east, one
# chain a strip, on the ports that the tiles' chains leave over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [inst_centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set ports {}
foreach port [get_ports {scan_in[*]}] {
  regexp {\[(\d+)\]$} [get_name $port] -> chain
  if {[tile_pin_of_port [get_name $port]] eq ""} {
    lappend ports $chain
  }
}
set ports [lsort -integer $ports]
set chains [llength $ports]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > 500} {
  error "chains of $length flops exceed 500"
}
puts "stitching [llength $flops] flops into $chains chains of at most $length"

# Link each chain down the west half of its strip and back up the east
# half, and move its ports onto the north edge above the two ends.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set report {}
for {set index 0} {$index < $chains} {incr index} {
  set chain [lindex $ports $index]
  set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  set half [expr {[llength $members] / 2}]
  set west [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -real -index 1 [lrange $members $half end]]
  set order [lmap entry [concat $west $east] { lindex $entry 2 }]
  set low [lindex $members 0 0]
  set high [lindex $members end 0]
  foreach {side share} {in 0.25 out 0.75} {
    set pin "scan_${side}\[$chain\]"
    set x [free_north_track [expr {$low + $share * ($high - $low)}] $pin]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  }
  set count [link_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order]
  lappend report [format "chain %3d  %4d flops  x %.2f to %.2f um" $chain $count $low $high]
}
write_report 4_scan_chains.txt $report

save_stage 4_scan
