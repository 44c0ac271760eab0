# Clock tree of the top

# trunk and branch cells, and the longest trunk wire without a repeater
set ::trunk_buffer BUFx16f_ASAP7_75t_L
set ::branch_buffer BUFx8_ASAP7_75t_L
set ::delay_buffer BUFx4_ASAP7_75t_L
set ::trunk_segment 140.0

# sizes that trim a branch, and how the procedures below estimate wires
set ::trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::parasitics -placement

# a place in microns snapped to the rows and sites of the core, in database units
proc snapped_location {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 8 * $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  set x [expr {[$core xMin] + $width * round(double($x - [$core xMin]) / $width)}]
  set y [expr {[$core yMin] + $height * int(double($y - [$core yMin]) / $height)}]
  return [list $x $y]
}

# Make a buffer at a place in microns on an input net, and return the new
# net that it drives.
proc add_clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[snapped_location $x $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# the mean of a list of numbers
proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Build the trunk as a binary tree over the tile columns, each given as
# {index x}, from a net that arrives at (x0, y0). Every node stands at the
# mean x of its columns on the trunk's line, and every leaf, the tap of one
# column, at tap_y. Columns are evenly spaced, so each level's wires have one
# length and every tap is the same way from the root. Return a dictionary
# from column index to the net of its tap.
proc build_trunk {name input x0 y0 columns trunk_y tap_y} {
  set x [mean_of [lmap column $columns { lindex $column 1 }]]
  set y [expr {[llength $columns] == 1 ? $tap_y : $trunk_y}]

  # repeat long wires
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set net [add_clock_buffer ${name}_rep$piece $::trunk_buffer \
      [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}] $net]
  }
  set net [add_clock_buffer $name $::trunk_buffer $x $y $net]
  if {[llength $columns] == 1} {
    return [dict create [lindex $columns 0 0] $net]
  }

  # split the columns in two halves, west and east
  set half [expr {[llength $columns] / 2}]
  set taps [build_trunk ${name}0 $net $x $y [lrange $columns 0 $half-1] $trunk_y $tap_y]
  return [dict merge $taps [build_trunk ${name}1 $net $x $y [lrange $columns $half end] $trunk_y $tap_y]]
}

# the tiles sorted by their index, west to east
proc tiles_in_order {} {
  lsort -command {apply {{a b} {expr {[index_after $a g_tile] - [index_after $b g_tile]}}}} [instances_of drx_tile]
}

# the column of a point in microns: the tile under it, or the nearest one
proc column_of {x bounds} {
  set column 0
  foreach bound $bounds {
    if {$x < $bound} {
      break
    }
    incr column
  }
  return $column
}

# Take the SRAMs' clock gates off the clock net, since the tree builder
# would put each gate and its SRAM on a tree of their own, far earlier than
# the registers that take the read data. Return the gates, each one behind
# its SRAM's clock pin.
proc detach_sram_clocks {} {
  set gates {}
  foreach sram [instances_of fakeram_256x64] {
    set gate [net_driver [[$sram findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$sram getName] is not clocked by a clock gate of its own"
    }
    [$gate findITerm CLK] disconnect
    lappend gates $gate
  }
  puts "took [llength $gates] SRAM clock gates off the tree"
  return $gates
}

# the nets of the register trees that clock registers directly
proc register_leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach root [$block getInsts] {
    if {![regexp {^clk_regs\d+$} [$root getName]]} {
      continue
    }
    set todo [list [signal_net $root 1]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          dict set leaves [$net getName] $net
        } elseif {[repeater_kind $master] eq "buffer"} {
          lappend todo [signal_net [$iterm getInst] 1]
        }
      }
    }
  }
  return [dict values $leaves]
}

# Place each SRAM's clock gate at the SRAM's clock pin and feed it from the
# root of the nearest register tree. The SRAM's inputs come straight from
# registers around it, and its hold time of 50 ps is more than their
# clock-to-output and inverter take at FF, so the SRAM must not be late. On
# a leaf its 25 fF pin made the leaf, and the SRAM with it, some 40 ps late,
# which every input pin paid for in hold buffers. From its gate at the root
# it is clocked about with the registers, and its read data, 218 ps after
# the clock, keep ample hold.
proc hang_sram_clocks {gates} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_regs\d+$} [$inst getName]]} {
      lappend roots $inst
    }
  }
  set lines {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set pin ""
    foreach iterm [$gated getITerms] {
      if {[[$iterm getInst] getMaster] ne [$gate getMaster]} {
        set pin $iterm
      }
    }
    lassign [iterm_centre $pin] pin_x pin_y
    set nearest inf
    foreach root $roots {
      lassign [inst_centre $root] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set feed $root
      }
    }
    $gate setLocation {*}[snapped_location $pin_x $pin_y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [signal_net $feed 1]
    lappend lines [format "%-42s gated by %s from %s, which stands %.1f um from the pin" \
      [[$pin getInst] getName] [$gate getName] [$feed getName] $nearest]
  }
  return $lines
}

# The mean of the early and late arrival of a clock's rising edge at a pin
# and scene in ps, or an empty string where the clock does not reach it.
proc rise_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Read a block's clock latency from its Liberty view: the mean of the
# shortest and longest clock tree path at an input slew in ps.
proc block_clock_latency {lib pin_name slew} {
  if {![info exists ::liberty_text($lib)]} {
    set channel [open $lib]
    set ::liberty_text($lib) [read $channel]
    close $channel
  }
  set text $::liberty_text($lib)
  set templates {}
  foreach {- template index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $template [split $index ,]
  }
  if {![regexp -indices "pin\\s*\\(\"?$pin_name\"?\\)" $text found]} {
    error "$lib has no pin $pin_name"
  }
  set start [lindex $found 0]
  set latencies {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "$lib has no ${kind}_clock_tree_path on $pin_name"
    }
    lappend latencies [table_value [dict get $templates $template] [split $values ,] $slew]
  }
  return [mean_of $latencies]
}

# a one-dimensional table's value at a point, between its entries
proc table_value {index values point} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $point > [lindex $index $i+1]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index $i+1]
  set share [expr {($point - $low) / ($high - $low)}]
  return [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
}

# the sta pin of an instance's pin by name
proc inst_pin {inst_name pin_name} {
  get_pins [string map {\[ \\\[ \] \\\] * \\*} $inst_name]/$pin_name
}

# Put count delay buffers ahead of a buffer's input, at a place in microns.
proc delay_branch {buffer count x y} {
  set pin [inst_pin $buffer A]
  set first [llength [get_cells -quiet ${buffer}_delay*]]
  for {set i 0} {$i < $count} {incr i} {
    set name ${buffer}_delay[expr {$first + $i}]
    insert_buffer -buffer_cell $::delay_buffer -load_pins $pin -buffer_name $name -net_name ${name}_out -location [list $x $y]
  }
}

# Balance the branches of the tree by delay buffers ahead of each branch's
# first cell. A branch is a dictionary with its buffer, a place for its
# delay cells, and a command that gives its arrival at a scene. Every
# branch is brought up to the latest, or the median, at both corners, with
# the count of buffers that leaves the least error at the worse corner. Return the
# arrivals at each scene before the buffers went in.
proc balance_branches {branches stage_ss stage_ff {aim latest}} {
  set arrivals {}
  set counts {}
  foreach scene {ss ff} {
    dict for {name branch} $branches {
      dict set arrivals $scene $name [{*}[dict get $branch arrival] $scene]
    }
  }
  if {$aim eq "latest"} {
    set latest_ss [tcl::mathfunc::max {*}[dict values [dict get $arrivals ss]]]
    set latest_ff [tcl::mathfunc::max {*}[dict values [dict get $arrivals ff]]]
  } else {
    set middle [expr {[dict size $branches] / 2}]
    set latest_ss [lindex [lsort -real [dict values [dict get $arrivals ss]]] $middle]
    set latest_ff [lindex [lsort -real [dict values [dict get $arrivals ff]]] $middle]
  }
  dict for {name branch} $branches {
    set gap_ss [expr {$latest_ss - [dict get $arrivals ss $name]}]
    set gap_ff [expr {$latest_ff - [dict get $arrivals ff $name]}]
    set best 0
    set least inf
    for {set count 0} {$count <= max(0, int($gap_ss / $stage_ss) + 2)} {incr count} {
      set error [expr {max(abs($gap_ss - $count * $stage_ss), abs($gap_ff - $count * $stage_ff))}]
      if {$error < $least} {
        set least $error
        set best $count
      }
    }
    if {$best > 0} {
      delay_branch [dict get $branch buffer] $best {*}[dict get $branch place]
    }
    dict set counts $name $best
  }
  return [list $arrivals $counts]
}

# the mean arrival of a clock's rising edge over pins at a scene in ps
proc mean_rise_arrival {clock pins scene} {
  set values {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [mean_of $values]
}

# When the flops inside a tile are clocked: the arrival at its clock pin and
# the latency that its view gives at that corner.
proc tile_flop_arrival {tile_name scene} {
  set pin [inst_pin $tile_name clk]
  set slew [get_property $pin slew_max_rise]
  set lib $::env(TOP_TILE_LIB_[string toupper $scene])
  expr {[rise_arrival $pin $scene clk] + [block_clock_latency $lib clk $slew]}
}

# The clock pins of the registers where the paths of a port end or start,
# and the tiles whose pins they reach, as {registers tiles}.
proc port_sinks {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  set block [ord::get_db_block]
  set registers {}
  set tiles {}
  foreach pin $ends {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} {
      continue
    }
    set name [get_full_name $cells]
    set master [[$block findInst $name] getMaster]
    if {[$master getName] eq "drx_tile"} {
      dict set tiles $name 1
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict set registers $name 1
    }
  }
  list [dict keys $registers] [dict keys $tiles]
}

# Report the clock arrival at the registers of each interface against the
# mean of its clock at each scene, with the tiles' flops counted from their
# pins. Each interface is {name clock port patterns}.
proc report_port_skew {interfaces limit} {
  set lines [list [format "%-10s %-5s %-3s %5s %9s %9s %9s %9s %9s" \
    interface clock at sinks clock_mean own_mean earliest latest worst_off]]
  foreach interface $interfaces {
    lassign $interface name clock patterns
    set registers {}
    set tiles {}
    foreach port [get_ports $patterns] {
      lassign [port_sinks $port] more_registers more_tiles
      foreach register $more_registers {
        dict set registers $register 1
      }
      foreach tile $more_tiles {
        dict set tiles $tile 1
      }
    }
    foreach scene {ss ff} {
      set mean [mean_clock_arrival $clock $scene]
      set arrivals {}
      foreach register [dict keys $registers] {
        set arrival [rise_arrival [inst_pin $register CLK] $scene $clock]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      foreach tile [dict keys $tiles] {
        lappend arrivals [tile_flop_arrival $tile $scene]
      }
      if {![llength $arrivals]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set off [expr {max($latest - $mean, $mean - $earliest)}]
      lappend lines [format "%-10s %-5s %-3s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %s" $name $clock $scene \
        [llength $arrivals] $mean [mean_of $arrivals] $earliest $latest $off [expr {$off <= $limit ? "within" : "OVER"}]]
    }
  }
  return $lines
}

# the earliest, mean and latest arrival over pins at a scene, and their spread
proc arrival_spread {clock pins scene} {
  set arrivals {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  list $earliest [mean_of $arrivals] $latest [expr {$latest - $earliest}]
}

# Trim each branch to the median arrival of all branches by the size of its
# first cell, taking the size that leaves the least error at the worse
# corner. Return a line for each branch.
proc trim_branches {branches} {
  set arrivals {}
  foreach scene {ss ff} {
    dict for {name branch} $branches {
      dict lappend arrivals $scene [{*}[dict get $branch arrival] $scene]
    }
  }
  set aim_ss [lindex [lsort -real [dict get $arrivals ss]] [expr {[dict size $branches] / 2}]]
  set aim_ff [lindex [lsort -real [dict get $arrivals ff]] [expr {[dict size $branches] / 2}]]
  set lines [list [format "aim %.1f ps at SS and %.1f ps at FF" $aim_ss $aim_ff]]
  set block [ord::get_db_block]
  dict for {name branch} $branches {
    set inst [$block findInst [dict get $branch buffer]]
    set best ""
    set least inf
    foreach size $::trim_sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set at_ss [{*}[dict get $branch arrival] ss]
      set at_ff [{*}[dict get $branch arrival] ff]
      set error [expr {max(abs($at_ss - $aim_ss), abs($at_ff - $aim_ff))}]
      if {$error < $least} {
        set least $error
        set best [list $size $at_ss $at_ff]
      }
    }
    lassign $best size at_ss at_ff
    $inst swapMaster [[ord::get_db] findMaster $size]
    lappend lines [format "%-8s %-22s SS %6.1f ps  FF %6.1f ps" $name $size $at_ss $at_ff]
  }
  estimate_parasitics $::parasitics
  return $lines
}

# the clock pins of the registers of clk and of aclk, as {clk_pins aclk_pins}
proc register_clock_pins {} {
  set clk_pins {}
  set aclk_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set pin [inst_pin [$inst getName] CLK]
    if {[rise_arrival $pin ss clk] ne ""} {
      lappend clk_pins $pin
    } else {
      lappend aclk_pins $pin
    }
  }
  list $clk_pins $aclk_pins
}

# The interfaces whose port registers stay within 30 ps of their clock's
# mean, each as {name clock port patterns}.
set ::interfaces {
  {converter clk {adc_data[*] adc_frame[*]}}
  {sequence clk {seq_strobe seq_gate seq_tag[*]}}
  {stream clk {out_valid out_data[*] out_ready}}
  {axi aclk {axi_*}}
  {scan clk {scan_in[*] scan_out[*]}}
}

# Report the insertion delay and skew of the registers of both clocks and of
# the tiles' flops, how far aclk_out leads the AXI4-Lite port registers, and
# the skew at the registers of each interface, in STAGE_insertion.txt and
# STAGE_ports.txt. Return the figures.
proc report_clock_tree {stage} {
  lassign [register_clock_pins] clk_pins aclk_pins
  set tile_names [lmap tile [tiles_in_order] { $tile getName }]
  set figures {}
  set lines {}
  foreach scene {ss ff} {
    foreach {kind clock pins} [list registers clk $clk_pins aclk_registers aclk $aclk_pins] {
      lassign [arrival_spread $clock $pins $scene] earliest mean latest spread
      lappend lines [format "%-3s %-15s %5d  mean %6.1f  earliest %6.1f  latest %6.1f  skew %5.1f ps" \
        $scene $kind [llength $pins] $mean $earliest $latest $spread]
      lappend figures [format "${kind}_insertion_${scene}_ps %.1f" $mean] [format "${kind}_skew_${scene}_ps %.1f" $spread]
    }
    set arrivals [lmap name $tile_names { tile_flop_arrival $name $scene }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-3s %-15s %5d  mean %6.1f  earliest %6.1f  latest %6.1f  skew %5.1f ps" \
      $scene tile_flops [llength $arrivals] [mean_of $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    lappend figures [format "tile_flops_insertion_${scene}_ps %.1f" [mean_of $arrivals]]
  }

  # how far aclk_out leads the AXI4-Lite port registers
  set axi_registers {}
  foreach port [get_ports axi_*] {
    foreach register [lindex [port_sinks $port] 0] {
      dict set axi_registers $register 1
    }
  }
  set axi_pins [lmap register [dict keys $axi_registers] { inst_pin $register CLK }]
  foreach scene {ss ff} {
    set lead [expr {[mean_rise_arrival aclk $axi_pins $scene] - [rise_arrival [get_ports aclk_out] $scene aclk_out]}]
    lappend lines [format "%-3s aclk_out leads the %d AXI4-Lite port registers by %.1f ps" $scene [llength $axi_pins] $lead]
    lappend figures [format "aclk_out_lead_${scene}_ps %.1f" $lead]
  }
  write_report ${stage}_insertion.txt [concat $lines $figures]
  write_report ${stage}_ports.txt [report_port_skew $::interfaces 30.0]
  return $figures
}

# the register clock pins that a clock net reaches through buffers
proc tree_sinks {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins [inst_pin [$inst getName] CLK]
      } elseif {[repeater_kind $master] eq "buffer"} {
        lappend todo [signal_net $inst 1]
      }
    }
  }
  return $pins
}

# The branches of the tree as clock_tree_synthesis left them, found by the
# names of their first cells: a dictionary as balance_branches takes it.
proc tree_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach tile [tiles_in_order] {
    set index [index_after $tile g_tile]
    set buffer [$block findInst clk_tile$index]
    dict set branches tile$index [list buffer clk_tile$index place [inst_centre $buffer] \
      arrival [list tile_flop_arrival [$tile getName]]]
    set buffer [$block findInst clk_regs$index]
    if {$buffer ne "NULL"} {
      dict set branches regs$index [list buffer clk_regs$index place [inst_centre $buffer] \
        arrival [list mean_rise_arrival clk [tree_sinks [signal_net $buffer 1]]]]
    }
  }
  foreach buffer [$block getInsts] {
    if {[regexp {^clk_gate\d+$} [$buffer getName]]} {
      set gate [[lindex [[signal_net $buffer 1] getITerms] 0] getInst]
      foreach iterm [[signal_net $buffer 1] getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      dict set branches gate [list buffer [$buffer getName] place [inst_centre $buffer] \
        arrival [list mean_rise_arrival aclk [tree_sinks [[$gate findITerm GCLK] getNet]]]]
    }
  }
  return $branches
}

# Bring the branches together in two rounds of delay buffers. The first
# aims at the latest branch with a guess of one buffer's delay that is high,
# so that few branches pass it. The second aims at the median with the delay
# that one buffer was seen to add, since a branch that the first took past
# the others cannot come back. The wires are estimated as ::parasitics
# says. Return a line for each branch and round.
proc balance_tree {branches stage_ss stage_ff} {
  set lines {}
  for {set round 1} {$round <= 2} {incr round} {
    lassign [balance_branches $branches $stage_ss $stage_ff [expr {$round == 1 ? "latest" : "median"}]] before counts
    estimate_parasitics $::parasitics
    set steps_ss {}
    set steps_ff {}
    dict for {name branch} $branches {
      set count [dict get $counts $name]
      set after_ss [{*}[dict get $branch arrival] ss]
      set after_ff [{*}[dict get $branch arrival] ff]
      if {$count >= 1} {
        lappend steps_ss [expr {($after_ss - [dict get $before ss $name]) / $count}]
        lappend steps_ff [expr {($after_ff - [dict get $before ff $name]) / $count}]
      }
      lappend lines [format "round %d  %-8s %2d buffers  SS %6.1f to %6.1f ps  FF %6.1f to %6.1f ps" $round $name $count \
        [dict get $before ss $name] $after_ss [dict get $before ff $name] $after_ff]
    }
    if {[llength $steps_ss]} {
      set stage_ss [mean_of $steps_ss]
      set stage_ff [mean_of $steps_ff]
    }
    lappend lines [format "round %d  one delay buffer adds %.1f ps at SS and %.1f ps at FF" $round $stage_ss $stage_ff]
  }
  return $lines
}

# Trim each leaf of the register trees by the size of its driver to the
# mean arrival of all registers of clk, taking the size that leaves the
# least error at the worse corner. Return the count of leaves resized.
proc trim_leaves {} {
  set pins [lindex [register_clock_pins] 0]
  set aim_ss [mean_rise_arrival clk $pins ss]
  set aim_ff [mean_rise_arrival clk $pins ff]
  set resized 0
  foreach net [register_leaf_nets] {
    set driver [net_driver $net]
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend sinks [inst_pin [[$iterm getInst] getName] CLK]
      }
    }
    set original [[$driver getMaster] getName]
    set best $original
    set least inf
    foreach size $::trim_sizes {
      $driver swapMaster [[ord::get_db] findMaster $size]
      set error [expr {max(abs([mean_rise_arrival clk $sinks ss] - $aim_ss), abs([mean_rise_arrival clk $sinks ff] - $aim_ff))}]
      if {$error < $least} {
        set least $error
        set best $size
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr resized
    }
  }
  return $resized
}
