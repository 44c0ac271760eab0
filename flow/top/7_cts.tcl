# Top clock tree

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/macros.tcl
source flow/top/clock.tcl
open_top_corners 6_detail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# estimate clock wires on M5, as the later stages do
set_wire_rc -clock -layer M5

set srams [instances_of fakeram_256x64]
set sram_gates [detach_sram_clocks]

# Run the trunks along the spine over the SRAMs. The tile trunk has its taps
# in the rows under them, right over each tile's clock pin, and the register
# trunk in the rows above them.
set tiles [tiles_in_order]
set tile_top [expr {[[[lindex $tiles 0] getBBox] yMax] / double($dbu)}]
set sram_bottom [expr {[tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]] / double($dbu)}]
set sram_top [expr {[tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] yMax }]] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set trunk_y [expr {($sram_top + $core_top) / 2}]
set tap_y [expr {($tile_top + $sram_bottom) / 2}]

# one column for each tile, bounded midway between neighbouring tiles
set columns {}
set bounds {}
set previous ""
foreach tile $tiles {
  lappend columns [list [index_after $tile g_tile] [lindex [iterm_centre [$tile findITerm clk]] 0]]
  if {$previous ne ""} {
    lappend bounds [expr {([[$previous getBBox] xMax] + [[$tile getBBox] xMin]) / 2.0 / $dbu}]
  }
  set previous $tile
}

# Take every sink off the clock port's net and sort it to its column: the
# tile's clock pin, the registers over it, and the divider's clock gate.
set clk_net [[$block findBTerm clk] getNet]
set tile_sinks {}
set gate_sinks {}
set register_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set column [column_of [lindex [iterm_centre $iterm] 0] $bounds]
  if {[$master getName] eq "drx_tile"} {
    dict set tile_sinks [index_after $inst g_tile] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend gate_sinks $column $iterm
  } elseif {[$master isSequential]} {
    dict lappend register_sinks $column $iterm
  } else {
    error "unexpected clock sink [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
}

# Build two trunks from a root buffer under the clock port at the north
# edge, one to the tiles' clock pins and one to the registers over them.
# The tiles' flops sit behind their pins by the tile's own latency, so the
# registers need that much more delay. It goes into the root of the
# register trunk, where every register shares it, because in each column
# it would count under both the late and the early derate of a path
# between two far columns.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root [add_clock_buffer clk_root $::trunk_buffer $port_x $trunk_y $clk_net]
set tile_taps [build_trunk clk_tile_trunk $root $port_x $trunk_y $columns [expr {$trunk_y - 1.08}] $tap_y]
set register_taps [build_trunk clk_reg_trunk $root $port_x $trunk_y $columns $trunk_y $trunk_y]
puts "trunks of [llength [get_cells clk_tile_trunk*]] and [llength [get_cells clk_reg_trunk*]] buffers to [dict size $tile_taps] columns"

# Give each column a branch for its tile, one for its registers, whose tree
# the builder makes, and one for the clock gate, at the west end.
set branches {}
set leaf_nets {}
foreach column $columns {
  lassign $column index pin_x
  set tap [dict get $register_taps $index]
  set tile_pin [dict get $tile_sinks $index]

  set net [add_clock_buffer clk_tile$index $::branch_buffer $pin_x $tap_y [dict get $tile_taps $index]]
  $tile_pin connect $net
  dict set branches tile$index [list buffer clk_tile$index place [list $pin_x $tap_y] \
    arrival [list tile_flop_arrival [[$tile_pin getInst] getName]]]

  if {[dict exists $register_sinks $index]} {
    set registers [dict get $register_sinks $index]
    set x [mean_of [lmap iterm $registers { lindex [iterm_centre $iterm] 0 }]]
    set y [mean_of [lmap iterm $registers { lindex [iterm_centre $iterm] 1 }]]
    set net [add_clock_buffer clk_regs$index $::branch_buffer $x $y $tap]
    foreach iterm $registers {
      $iterm connect $net
    }
    lappend leaf_nets [$net getName]
    set pins [lmap iterm $registers { inst_pin [[$iterm getInst] getName] CLK }]
    dict set branches regs$index [list buffer clk_regs$index place [list $pin_x $trunk_y] \
      arrival [list mean_rise_arrival clk $pins]]
  }

  if {[dict exists $gate_sinks $index]} {
    foreach iterm [dict get $gate_sinks $index] {
      set gate [$iterm getInst]
      lassign [inst_centre $gate] x y
      set net [add_clock_buffer clk_gate$index $::branch_buffer $x $y $tap]
      $iterm connect $net
      set gated [[$gate findITerm GCLK] getNet]
      lappend leaf_nets [$gated getName]
    }
  }
}

# the registers of aclk, behind the divider's gate
set divider [$block findInst u_clock_div.u_gate.u_icg]
set aclk_root [[$divider findITerm GCLK] getNet]
set aclk_registers {}
foreach iterm [$aclk_root getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend aclk_registers [inst_pin [[$iterm getInst] getName] CLK]
  }
}
set gate_column [column_of [lindex [inst_centre $divider] 0] $bounds]
dict set branches gate [list buffer clk_gate$gate_column place [inst_centre $divider] \
  arrival [list mean_rise_arrival aclk $aclk_registers]]

# Build the leaf trees. Bounding the skew keeps each tree balanced, because
# the builder otherwise spends skew on data paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $leaf_nets -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 20 -max_slew 45
report_cts -out_file $::env(FLOW_BUILD)/reports/7_cts_tree.txt

# Drive aclk_out from the gate's own net, ahead of the aclk tree, so that
# the master's clock leads the AXI4-Lite registers by the tree's latency.
set aclk_out_net [[$block findBTerm aclk_out] getNet]
set port_buffer [net_driver $aclk_out_net]
if {$port_buffer ne $divider} {
  set input [$port_buffer findITerm A]
  $input disconnect
  $input connect $aclk_root
}
puts "aclk_out driven by [$port_buffer getName] from [$aclk_root getName]"

# Clock each SRAM through its gate with the registers around it. This
# comes before the balance, whose delay buffers and trims then move the
# SRAM with its tree.
write_report 7_cts_sram.txt [hang_sram_clocks $sram_gates]

# time the tree as built, the port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Delay the register trunk as a whole by what the tiles' latency asks, less
# one buffer's delay, which the branches take up.
set gaps {}
foreach scene {ss ff} {
  set tile_arrivals {}
  set register_arrivals {}
  dict for {name branch} $branches {
    set arrival [{*}[dict get $branch arrival] $scene]
    if {[string match tile* $name]} {
      lappend tile_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
    }
  }
  dict set gaps $scene [expr {[mean_of $tile_arrivals] - [mean_of $register_arrivals]}]
}
set common [expr {max(0, int([dict get $gaps ss] / 25.0) - 1)}]
delay_branch clk_reg_trunk $common $port_x $trunk_y
estimate_parasitics -placement
set lines [list [format "register trunk delayed by %d buffers for a gap of %.1f ps at SS and %.1f ps at FF" \
  $common [dict get $gaps ss] [dict get $gaps ff]]]

# Balance the branches in two rounds of delay buffers and trim each by the
# size of its first cell, then each leaf by its driver's. The tiles' flops
# count from their pins' arrival and the latency of their views.
lappend lines {*}[balance_tree $branches 30.0 18.0]
lappend lines {*}[trim_branches $branches]
lappend lines "[trim_leaves] leaves of the register trees resized"
write_report 7_cts_balance.txt $lines

# legalize the tree's buffers and join their supply pins
detailed_placement
global_connect

# Stitch the top's chains again by clock leaf, as the tile does, since a
# shift path between two leaves, most of all between two columns, needs a
# hold buffer or more. Each chain keeps its ports and both end flops.
set tile_master [[ord::get_db] findMaster drx_tile]
set tile_chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] { $mterm getName }] {scan_in\[*}]]
set inputs {}
set outputs {}
for {set chain [expr {$tile_chains * [llength $tiles]}]} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set lengths [stitch_by_clock_leaf $inputs $outputs $::env(FLOW_CHAIN_LIMIT)]
puts "top chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
estimate_parasitics -placement

# read the constraints again, since the mean arrival moved with the balance
read_constraints
estimate_parasitics -placement

# Repair setup, then hold, with both corners loaded. The hold margin covers
# what routing and extraction take from hold. Hold repair may take the
# kit's hold buffers, which the common list of barred cells names among the
# weakest sizes, because each stands for two or three plain buffers on the
# shift paths between neighbouring flops.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 {*}$::env(HOLD_REPAIR_OPTIONS)

# legalize the repair's cells and join their supply pins
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# trace the top's chains with their hold buffers
set lines {}
foreach chain [trace_chains $inputs $outputs] {
  lassign $chain input output count
  lappend lines [format "%-16s %-17s %4d flops" $input $output $count]
}
write_report 7_cts_chains.txt $lines

# insertion delay, skew and the registers of every interface
set figures [report_clock_tree 7_cts]

foreach scene {ss ff} {
  report_to 7_cts_clock.txt [list report_clock_latency -scenes $scene -digits 1]
  report_to 7_cts_clock.txt [list report_clock_skew -setup -scenes $scene -digits 1]
  report_to 7_cts_clock.txt [list report_clock_skew -hold -scenes $scene -digits 1]
}
report_to 7_cts_timing.txt {report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout}}
report_to 7_cts_timing.txt {report_checks -path_delay min -scenes ff -group_path_count 20}
report_to 7_cts_checks.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_figures 7_cts_figures.txt $figures
write_top_figures 7_cts_top_figures.txt
save_stage 7_cts
