# Synthesis of one level

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# read the slow corner, the first threshold flavour first since it sets flops and clock buffers
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}

# read hardened blocks and SRAMs by their timing views, last
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}

# give the layout estimate the kit's layers and cell sizes
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar flops without a scan twin, so that every register can be swapped for
# a scan flop after the floorplan. Scan flops come from the layout, and the
# weakest sizes stay out as in the kit.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Keep every register of the text, constant and equal ones too, and in its
# own polarity, so that sign-off and equivalence checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources in the order of the list
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list
read_rtl -top $top {*}$sources
link_design $top

# keep the clock gate cells of the wrapper, also where one is always open
set gates [get_cells -hierarchical *.u_icg]
puts "keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# keep both tie cells of each metal revision bit, the unused one too
set ties [concat [get_cells -quiet -hierarchical *.u_tie_high] [get_cells -quiet -hierarchical *.u_tie_low]]
puts "keeping [llength $ties] revision tie cells"
if {[llength $ties]} {
  set_dont_touch $ties
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim 5% beyond the layout's late derate, for what placement, the clock tree
# and routing lose on the way.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort high

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
