# Top floorplan

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/macros.tcl
source flow/top/pins.tcl
source flow/top/anchors.tcl

read_kit
read_macro_abstracts
read_macro_views
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design drx_top
bar_cells
read_constraints

# count the top's own cell area with every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set centre_area 0.0
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFH${size}_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_coef_store|u_seq_timing|u_out_gather)\.} [$inst getName]]} {
    set centre_area [expr {$centre_area + $area}]
  }
  if {[regexp {^(u_axi_slave|u_axi_reset_sync|u_clock_div)\.} [$inst getName]]} {
    set west_area [expr {$west_area + $area}]
  }
}
puts [format "top cell area with scan flops %.1f um2, of which %.1f um2 at the spine centre and %.1f um2 at the west end" \
  $cell_area $centre_area $west_area]

# sizes of the macros from their abstracts
set tile_master [$db findMaster drx_tile]
set sram_master [$db findMaster fakeram_256x64]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set tiles [instances_of drx_tile]
set srams [instances_of fakeram_256x64]
puts [format "%d tiles of %.3f by %.3f um, %d SRAMs of %.3f by %.3f um" \
  [llength $tiles] $tile_width $tile_height [llength $srams] $sram_width $sram_height]

# The spine holds the SRAMs upright with 24 rows above and below them for
# the logic and the trunk along it. Where an SRAM stands, east-west wires
# cross only in these rows and on M6 over it, and about 1,100 nets cross
# near the centre. With 16 rows that cut has about 1,070 tracks, which
# routed without overflow but with detours that missed setup, and 24 rows
# give it about 1,340. The south strip under the tiles holds the buffers of
# the converter and scan ports.
set row_height 0.27
set spine_margin [expr {24 * $row_height}]
set spine_height [expr {$row_height * ceil(($sram_height + 2 * $spine_margin) / $row_height)}]
set south_height [expr {12 * $row_height}]
set core_height [expr {$south_height + $tile_height + $spine_height}]

# Make the die about 6:1 and give the channels between tiles what the row of
# tiles leaves. The tile pitch, not the channel, is rounded to a grid of
# 0.432 um that both the site and the M5 tracks divide, so that the pins of
# every tile stay on the top's tracks whatever the tile's own width.
set margin_x 1.296
set margin_y 1.08
set grid 0.432
set die_height [expr {$core_height + 2 * $margin_y}]
set count [llength $tiles]
set room [expr {6 * $die_height - 2 * $margin_x - $count * $tile_width}]
set pitch [expr {$grid * round(($tile_width + $room / ($count - 1)) / $grid)}]
set pitch [expr {min(max($pitch, $grid * ceil(($tile_width + 2.0) / $grid)), $grid * floor(($tile_width + 10.0) / $grid))}]
set channel [expr {$pitch - $tile_width}]
set core_width [expr {$count * $tile_width + ($count - 1) * $channel}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "spine %.2f um, south strip %.2f um, channels %.3f um" $spine_height $south_height $channel]
puts [format "core %.3f by %.3f um, die %.3f by %.3f um, %.2f to 1" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
set spine_free [expr {$core_width * $spine_height - [llength $srams] * $sram_width * $sram_height}]
puts [format "spine area free of SRAMs %.0f um2, top cells fill %.1f%% of it" $spine_free [expr {100 * $cell_area / $spine_free}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# place the tiles in one row on the south strip, in tile order west to east
set tile_y [expr {$margin_y + $south_height}]
foreach inst $tiles {
  set index [index_after $inst g_tile]
  set x [expr {$margin_x + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0
}

# Place each SRAM by the data it stores. A sample buffer takes its words
# from the tiles that its write data reaches back to, stands over the middle
# of them and faces its pins to the spine's centre, where the gather and the
# broadcast start. The coefficient SRAMs, which no tile writes, stand back
# to back at the centre, each facing its pins outward to the half of the
# coefficient store beside it. Standing apart with the centre's logic
# between them, they walled that logic in, and the east-west wires through
# the two narrow cuts beside it overflowed the route. The room beside the
# pair takes the area of the coefficient store, the sequence timing and the
# gather at half density.
set spine_y [expr {$tile_y + $tile_height}]
set sram_y [expr {$spine_y + ($spine_height - $sram_height) / 2}]
set centre [expr {$die_width / 2}]
set centre_room [expr {$grid * ceil($centre_area / 0.5 / $spine_height / $grid)}]
puts [format "room beside the coefficient SRAMs %.3f um" $centre_room]
set pair {}
foreach inst $srams {
  set writers [fanin_masters [$inst findITerm {wd_in[0]}] drx_tile 8]
  if {![llength $writers]} {
    lappend pair $inst
    continue
  }
  set x 0.0
  foreach tile $writers {
    set x [expr {$x + [lindex [inst_centre $tile] 0] / [llength $writers]}]
  }
  set orientation [expr {$x < $centre ? "MY" : "R0"}]
  puts [format "%s over %s" [$inst getName] [join [lmap tile $writers { $tile getName }] " and "]]
  place_macro -macro_name [$inst getName] -location [list [expr {$x - $sram_width / 2}] $sram_y] -orientation $orientation
}
if {[llength $pair] != 2} {
  error "expected two SRAMs that no tile writes, found [llength $pair]"
}
place_macro -macro_name [[lindex $pair 0] getName] -orientation R0 \
  -location [list [expr {$centre - $sram_width}] $sram_y]
place_macro -macro_name [[lindex $pair 1] getName] -orientation MY \
  -location [list $centre $sram_y]

# report where every macro stands
set lines {}
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  lappend lines [format "%-40s %-4s x %8.3f to %8.3f  y %7.3f to %7.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
write_report 2_floorplan_macros.txt $lines

# place the pins on their sides
set tile_chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] { $mterm getName }] {scan_in\[*}]]
set top_chains [expr {[llength [get_ports {scan_in[*]}]] - $tile_chains * $count}]
place_top_pins $die_width $die_height [expr {$tile_chains * $count}] $top_chains

# Cut the rows 1.08 um clear of every macro and drop the pieces left in the
# channels, which are too short for a tap. Place taps and end caps, every
# cell within 12.5 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

# swap every flop of the top for its scan twin
swap_scan_flops scan_en

# Hold the port registers at their pins, the AXI4-Lite slave and the clock
# divider at the west end, and the sequence timing and the coefficient store
# in the room around the coefficient SRAMs, for global placement. The west end takes
# the slave's area at half density over the spine's height. The gather stays
# free, because its eight read buses overflowed the routes between the SRAMs
# when it was held there too.
set reach 15.0
set west_width [expr {max(2 * $reach, $grid * ceil($west_area / 0.5 / $spine_height / $grid))}]
set core_x1 $margin_x
set core_y2 [expr {$margin_y + $core_height}]
set centre_x1 [expr {[[[lindex $pair 0] getBBox] xMin] / double($dbu) - $centre_room / 2}]
set centre_x2 [expr {[[[lindex $pair 1] getBBox] xMax] / double($dbu) + $centre_room / 2}]
set units [list \
  [list axi [list $core_x1 $spine_y [expr {$core_x1 + $west_width}] $core_y2] {u_axi_slave.* u_axi_reset_sync.* u_clock_div.*}] \
  [list centre [list $centre_x1 $spine_y $centre_x2 $core_y2] {u_seq_timing.* u_coef_store.*}]]
set anchors [anchor_units [anchor_port_registers $reach] $units]
write_report 2_floorplan_anchors.txt [make_anchor_regions $anchors]

report_to 2_floorplan_area.txt {report_design_area}
save_stage 2_floorplan
