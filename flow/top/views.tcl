# Block timing views and abstract

source flow/common/stage.tcl

# Read the kit, the tiles' views and the SRAM's view at the view's corner
# alone, because with several corners loaded every view gets the slow
# corner's clock-to-output. The tiles enter the model through their own
# views, so the block's arcs hold the tiles' clock latency and port timing.
set corner $::env(VIEW_CORNER)
set build $::env(FLOW_BUILD)
read_kit $corner
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb

# Leave the scan pins free, so that the view keeps the shift arcs, the setup
# arc of scan_en among them, that the
# chip times in both modes. The constraints come without driving cells,
# whose delay would otherwise enter every arc of the view.
set ::clock_tree_built 1
set ::scan_en_arc 1
read_constraints
read_spef $build/final.spef
report_clock_latency -clock clk -digits 1
report_worst_slack -max
report_worst_slack -min
puts [format "mean arrival of clk at the registers %.1f ps" [mean_clock_arrival clk]]
puts [format "mean arrival of aclk at the registers %.1f ps" [mean_clock_arrival aclk]]

# write the timing view of this corner
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name $::env(VIEW_LIB)
puts "wrote $::env(VIEW_LIB)"

# write the abstract once, with every used layer blocked over the block
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "wrote $::env(VIEW_LEF)"
}
