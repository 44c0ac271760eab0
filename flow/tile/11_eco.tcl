# Tile ECO on the routed database

source flow/common/stage.tcl
set ::clock_tree_built 1
set build $::env(FLOW_BUILD)
read_kit {SS FF}
# Start from the finished layout and write its final files anew, as the
# finish does, so that a rerun of this stage alone does not repair its own
# result again.
read_db $build/10_finish.odb
bar_cells
read_constraints
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v
extract_final

# take the aims of the repair from the run, 0 ps unless it asks for more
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
puts "routed tile: $before"
if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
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

# repair limits, setup and hold on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
  -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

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
# hold no better, or broke a limit, because new wires can cost more than the
# repair gained.
if {min($setup, $hold) <= min($setup_before, $hold_before) || $limits > $limits_before} {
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
write_report 11_eco.txt [list "repaired [dict size $touched] nets" "before: $before" "after: $after"]
write_figures 11_eco_figures.txt [list "router_violations $violations" "unrouted_nets $unrouted"]
