# Tile floorplan

source flow/common/stage.tcl
source flow/common/scan.tcl

read_kit
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design drx_tile
bar_cells
read_constraints

# count the cell area with every flop as its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFH${size}_$flavour]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cell area with scan flops %.1f um2" $area]

# The sixteen tiles stand in one row under the spine, in an outline of about
# 6:1. With the spine 50 um high and channels of 5 um, a tile of core area A
# and width w then keeps 16 w + 15 * 5 = 6 (A / w + 50), which sets w. The
# lanes stand side by side, each running from its converter pins in the south
# to the resampler and the word port in the north.
set utilization 0.68
set outline 6.0
set tiles 16
set spine 50.0
set channel 5.0
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_area [expr {$area / $utilization}]
set linear [expr {$outline * $spine - ($tiles - 1) * $channel}]
set width [expr {($linear + sqrt($linear * $linear + 4 * $tiles * $outline * $core_area)) / (2 * $tiles)}]
set core_width [expr {$site_width * round($width / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f by %.3f um, die %.3f by %.3f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# put clock and reset at the middle of the north edge, where the top's tree taps the tile
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] $die_height] -force_to_die_boundary

# Give each chain a strip of the south edge, its input at the strip's west
# quarter and its output at the east quarter. Stitching keeps the chain in its
# strip, up the west half and back down the east half.
set chains [llength [get_ports {scan_in[*]}]]
set strip [expr {$die_width / $chains}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {^scan_(in|out)\[(\d+)\]$} [get_name $port] -> side chain
  set quarter [expr {$side eq "in" ? 0.25 : 0.75}]
  set x [expr {($chain + $quarter) * $strip}]
  place_pin -pin_name [get_name $port] -layer M5 -location [list $x 0] -force_to_die_boundary
}

# put each lane's converter pins on the middle of its half of the south edge
set lanes [llength [get_ports {adc_frame[*]}]]
set lane_width [expr {$die_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set converter [list "adc_frame\[$lane\]"]
  foreach port [get_ports {adc_data[*]}] {
    regexp {\[(\d+)\]} [get_name $port] -> bit
    if {$bit / 16 == $lane} {
      lappend converter [get_name $port]
    }
  }
  set low [expr {($lane + 0.2) * $lane_width}]
  set high [expr {($lane + 0.8) * $lane_width}]
  set_io_pin_constraint -pin_names $converter -region [format "bottom:%.3f-%.3f" $low $high]
}

# keep the scan controls south with the chains
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_en test_mode}] { get_name $port }] -region bottom:*

# put control, resampling and word pins on the north edge, facing the spine
set north {}
foreach port [get_ports *] {
  if {![regexp {^(adc_|scan_|test_mode$|clk$|rst_n$)} [get_name $port]]} {
    lappend north [get_name $port]
  }
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# place taps and end caps, every cell within 12.5 um of a tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# swap every flop for its scan twin
swap_scan_flops scan_en

report_to 2_floorplan_area.txt {report_design_area}
save_stage 2_floorplan
