# Tile views from a placed database

# read the kit at the view's corner only, because a session with several
# corners gives every view the slow clock-to-output
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt $::env(FLOW_VT) {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)

# Leave the scan pins free, so that the view keeps the shift arcs that the
# top times in both modes. The constraints come without driving cells, whose
# delay would otherwise enter every arc of the view.
set ::scan_free 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Build a clock tree in this session where the flops still hang on one
# net. Without it the clock pin carries every flop's load and the view has
# no insertion delay. The tree is not saved.
set flop [lindex [get_cells -filter "ref_name =~ SDFH*" *] 0]
set leaf [get_nets -of_objects [get_pins [get_full_name $flop]/CLK]]
if {[llength [get_pins -of_objects $leaf]] > 64} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 25
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk

# write the timing view of this corner
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name $::env(VIEW_LIB)
puts "wrote $::env(VIEW_LIB)"

# write the abstract once, with every used layer blocked over the tile
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "wrote $::env(VIEW_LEF)"
}
