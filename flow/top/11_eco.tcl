# Top ECO on the routed database

source flow/common/stage.tcl
source flow/top/macros.tcl
set ::clock_tree_built 1
set build $::env(FLOW_BUILD)
# Start from the finished layout and write its final files anew, as the
# finish does, so that a rerun of this stage alone does not repair its own
# result again.
open_top_corners 10_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
extract_final

# Time the AXI4-Lite ports' hold from clk's mean arrival as well, as the
# shift mode does, since the flow times the functional mode alone and the
# mean arrival of clk at FF lies a few ps before that of aclk. The ports
# are taken 5 ps early, because flat timing, one corner at a time, read
# -1.6 ps of shift-mode hold from axi_arvalid where this session read
# +3.8 ps with both corners loaded. The outputs are taken 25 ps early,
# because flat timing, whose mean arrival counts the tiles' registers too,
# read -4.1 ps of shift-mode hold at FF on axi_bresp[0] where this session
# read +17.1 ps.
set shift_reference [at_mean_arrival clk]
set_input_delay {*}$shift_reference -min -5 -add_delay [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*]
  axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_output_delay {*}$shift_reference -min -25 -add_delay [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# Take the output stream's hold 15 ps early. Flat timing read -2.4 ps of
# hold at FF from out_data[1] where this session read more than +9 ps,
# because it counts the port budget from the tile register nearest the mean
# arrival, behind the late derate of the tile's own tree and a CIC clock
# gate, 57 ps after the gather's register.
set_output_delay {*}$shift_reference -min -15 [get_ports {out_valid out_data[*]}]

# Find the top chains' scan outputs that have no hold buffer at their end
# yet. The chains end on the top's own registers, whose clock runs on
# another branch of the tree than the tiles' registers, most of the block's.
# Flat timing counts the port budgets from the tile register nearest the
# mean arrival, with the late derate on the tile's own tree and 3 ps of
# common path, so a scan output driven straight from its flop through the
# port buffer read -0.4 ps of hold at FF there and +38.7 ps at the top alone.
set tile_master [[ord::get_db] findMaster drx_tile]
set tile_chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] { $mterm getName }] {scan_in\[*}]]
set bare_tails {}
for {set chain [expr {$tile_chains * [llength [instances_of drx_tile]]}]} {$chain < [llength [get_ports {scan_out[*]}]]} {incr chain} {
  set port_net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]]
  set port_buffer [get_cells -of_objects [lindex [get_pins -of_objects $port_net -filter "direction == output"] 0]]
  set input [get_pins -of_objects $port_buffer -filter "direction == input"]
  set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]]
  if {[get_property $driver ref_name] ne "HB3xp67_ASAP7_75t_L"} {
    lappend bare_tails $input
  }
}
puts "[llength $bare_tails] top chains end without a hold buffer"

# The aims of the repair, 0 unless a run asks for more.
set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)

# the worst setup slack at SS, the worst hold slack at FF, and the count of broken limits
proc timing_state {} {
  list \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# leave the database as it is where timing and limits are met
lassign [timing_state] setup hold limits
set before [format "setup %.1f ps at SS, hold %.1f ps at FF, %d broken limits" $setup $hold $limits]
puts "routed top: $before"
if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0 && ![llength $bare_tails]} {
  write_report 11_eco.txt [list "nothing to repair" $before]
  exit
}

# keep the routed files, since a repair that ends worse is not kept
lassign [list $setup $hold $limits] setup_before hold_before limits_before
foreach extension {odb def v spef} {
  file copy -force $build/final.$extension $build/final_routed.$extension
}

# note where every cell stands, to find what the repair moves or changes
remove_fillers
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair only what misses, on the extracted parasitics. A repair of limits
# or setup where they were met took 20 to 40 ps of setup on the new wires.
global_route -start_incremental
foreach input $bare_tails {
  insert_buffer -buffer_cell HB3xp67_ASAP7_75t_L -load_pins $input -buffer_name scan_tail -net_name scan_tail
}
if {$limits > 0} {
  repair_design
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
# Keep the input ports' buffers in hold repair. A delay cell in place of
# one drives the wire from the pin slowly: on one layout it took seq_tag[1]
# from more than +20 ps to -6.3 ps of setup at SS.
if {$hold < $hold_margin} {
  set port_buffers {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [all_inputs]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend port_buffers $cell
    }
  }
  set_dont_touch $port_buffers
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
  unset_dont_touch $port_buffers
}
rebuffer_bare_inputs
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net of a cell that is new, resized or moved, so
# that the incremental routes rebuild them.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $standing $name] && [dict get $standing $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental -verbose
detailed_route -output_drc $build/reports/11_eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill again, check as the finish does, and write the final files anew
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
set violations [count_route_violations 11_eco_drc.rpt]
if {$violations > 0} {
  error "$violations router violations after the ECO"
}
set unrouted [count_unrouted_nets]
if {$unrouted > 0} {
  error "$unrouted nets have no wire after the ECO"
}
if {[check_antennas] > 0} {
  error "antenna violations after the ECO"
}
save_stage 11_eco
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v
extract_final

lassign [timing_state] setup hold limits
set after [format "setup %.1f ps at SS, hold %.1f ps at FF, %d broken limits" $setup $hold $limits]
puts "after the ECO: $after"

# Go back to the routed files where the repair left the worse of setup and
# hold no better (worse, where it put in tail buffers), or broke a limit,
# because new wires can cost more than the repair gained.
set gain [expr {min($setup, $hold) - min($setup_before, $hold_before)}]
if {$gain < 0 || ($gain == 0 && ![llength $bare_tails]) || $limits > $limits_before} {
  foreach extension {odb def v spef} {
    file copy -force $build/final_routed.$extension $build/final.$extension
  }
  file delete -force $build/reports/11_eco_figures.txt
  write_report 11_eco.txt [list "repair not kept" "before: $before" "after: $after"]
  puts "repair not kept"
  exit
}
report_to 11_eco_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout}}
report_to 11_eco_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 10}
write_report 11_eco.txt [list "repaired [dict size $touched] nets, with [llength $bare_tails] chain tail buffers" "before: $before" "after: $after"]
write_figures 11_eco_figures.txt [list "router_violations $violations" "unrouted_nets $unrouted"]
