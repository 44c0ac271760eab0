# Scan chain procedures

# Swap every flop for its scan twin and join the scan enable. The twin has
# two pins more, which the database cannot swap in place, so each flop is
# made anew under its own name on the same nets.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_(.*)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFH${size}_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"
}

# the driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffer, inverter or an empty string for a master, by its Liberty function
proc repeater_kind {master} {
  set name [$master getName]
  if {![info exists ::repeater_kinds($name)]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set kind ""
    if {$cell ne "" && [$cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set kind inverter
    }
    set ::repeater_kinds($name) $kind
  }
  return $::repeater_kinds($name)
}

# the net on the signal pin of one direction of a one-input cell
proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# a flop samples an input port straight, through buffers at most, as a synchronizer's first stage does
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || [repeater_kind [$driver getMaster]] eq ""} {
      return 0
    }
    set net [signal_net $driver 0]
  }
  return 0
}

# Link flops in the given order from a scan input port to a scan output port.
# The chain never ends on a flop that samples a port, and a tie that held the
# output in the netlist goes.
proc link_chain {input_port output_port order} {
  set block [ord::get_db_block]

  # move a flop that samples a port away from the end
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k > 0 && [samples_port [lindex $order $k]]} {incr k -1} {}
  if {$k != $last} {
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  }

  # feed the first flop from the input, making its net where synthesis left none
  set input [$block findBTerm $input_port]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input_port]
    $input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # drive the output from the last flop
  set output [$block findBTerm $output_port]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set tie [net_driver $old]
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  return [llength $order]
}

# The scan inputs of flops and the scan output ports that a net reaches
# through buffers and inverters, each with its count of inversions on the way.
proc scan_loads {net outputs} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $outputs} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$kind eq "buffer"} {
        lappend todo [signal_net $inst 1] $inversions
      } elseif {$kind eq "inverter"} {
        lappend todo [signal_net $inst 1] [expr {$inversions + 1}]
      }
    }
  }
  return $found
}

# Trace every chain from its input port to one of the output ports, and
# return for each its ports, its length, the place of its output pin in
# database units and its flops in order. A chain that branches, inverts on a wire, ends on a flop
# that samples a port, or reaches no output port is an error.
proc trace_chains {inputs outputs} {
  set block [ord::get_db_block]
  set lines {}
  foreach input $inputs {
    set net [[$block findBTerm $input] getNet]
    set count 0
    set last ""
    set members {}
    while 1 {
      set loads [scan_loads $net $outputs]
      if {[llength $loads] != 1} {
        error "chain from $input branches or stops after $count flops"
      }
      lassign [lindex $loads 0] kind object inversions
      if {$inversions % 2} {
        error "chain from $input inverts on the wire after $count flops"
      }
      if {$kind eq "port"} {
        break
      }
      incr count
      set last $object
      lappend members $object
      set net [[$object findITerm QN] getNet]
    }
    if {$last ne "" && [samples_port $last]} {
      error "chain from $input ends on [$last getName], which samples a port"
    }
    set box [[lindex [[$block findBTerm $object] getBPins] 0] getBBox]
    lappend lines [list $input $object $count [$box xMin] [$box yMin] $members]
  }
  return $lines
}

# the middle of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the chains again once the clock tree stands, so that neighbours on
# a chain share a clock leaf as far as possible. Two flops on one leaf net
# see the same clock up to the leaf's last wire, so the shift path between
# them meets hold without the buffers that flops on far apart leaves need.
# Each chain keeps its first and last flop, and with them the ports and the
# wiring at both ends. The leaves are dealt to the chains from west to east
# by their middle, in equal shares of flops. Each chain runs north through
# the west half of its leaves and back south through the east half, and
# within a leaf it goes on to the nearest flop left.
proc stitch_by_clock_leaf {inputs outputs limit} {
  set chains [trace_chains $inputs $outputs]

  # keep each chain's ends, and deal out every other flop by its leaf net
  set ends {}
  foreach chain $chains {
    set members [lindex $chain 5]
    dict set ends [lindex $members 0] 1
    dict set ends [lindex $members end] 1
  }
  set leaves {}
  set flops 0
  foreach chain $chains {
    foreach flop [lindex $chain 5] {
      incr flops
      if {[dict exists $ends $flop]} {
        continue
      }
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
  }

  # sort the leaves by the middle of their flops, west to east
  set ranked {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [inst_center $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set count [llength $members]
    lappend ranked [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set ranked [lsort -real -index 0 $ranked]

  # give each chain its share of the flops in whole leaves
  set share [expr {double($flops) / [llength $chains]}]
  set dealt 0
  set groups [lrepeat [llength $chains] {}]
  foreach leaf $ranked {
    set count [llength [lindex $leaf 2]]
    set chain [expr {min([llength $chains] - 1, int(($dealt + $count / 2.0) / $share))}]
    lset groups $chain [concat [lindex $groups $chain] [list $leaf]]
    incr dealt $count
  }

  # order each chain's leaves up the west half and down the east half, and link it
  set lengths {}
  foreach chain $chains group $groups {
    set members [lindex $chain 5]
    set first [lindex $members 0]
    set last [lindex $members end]
    set middle [lindex [lsort -real [lmap leaf $group { lindex $leaf 0 }]] [expr {[llength $group] / 2}]]
    set west {}
    set east {}
    foreach leaf $group {
      if {[lindex $leaf 0] < $middle} {
        lappend west $leaf
      } else {
        lappend east $leaf
      }
    }
    set order [list $first]
    foreach leaf [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
      lappend order {*}[nearest_path [lindex $order end] [lindex $leaf 2]]
    }
    lappend order $last
    if {[llength $order] > $limit} {
      error "chain [lindex $chain 0] would take [llength $order] flops, over the limit of $limit"
    }

    # feed every flop after the first from the output of the one before it
    for {set k 1} {$k < [llength $order]} {incr k} {
      set scan_input [[lindex $order $k] findITerm SI]
      set net [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
      if {[$scan_input getNet] ne $net} {
        $scan_input disconnect
        $scan_input connect $net
      }
    }
    lappend lengths [llength $order]
  }
  remove_unloaded_repeaters
  return $lengths
}

# the given flops in the order of a walk that goes on to the nearest one left, from a start flop
proc nearest_path {start flops} {
  lassign [inst_center $start] x y
  set left [lmap flop $flops { list {*}[inst_center $flop] $flop }]
  set path {}
  while {[llength $left]} {
    set best 0
    set distance 1e18
    for {set k 0} {$k < [llength $left]} {incr k} {
      lassign [lindex $left $k] fx fy
      set step [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$step < $distance} {
        set distance $step
        set best $k
      }
    }
    lassign [lindex $left $best] x y flop
    lappend path $flop
    set left [lreplace $left $best $best]
  }
  return $path
}

# remove buffers and inverters that drive nothing, and their nets, until none is left
proc remove_unloaded_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[repeater_kind [$inst getMaster]] eq "" || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
      }
      set output [signal_net $inst 1]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts "removed $removed buffers and inverters without loads"
}

# Trace the chains of the given ports and hold them to the scan rules: no
# chain over the limit, every scan flop on a chain, and each output on the
# south edge. The report lists each chain.
proc check_south_chains {report inputs outputs limit} {
  set block [ord::get_db_block]
  set chained 0
  set lines {}
  foreach chain [trace_chains $inputs $outputs] {
    lassign $chain input output count x y
    if {$count > $limit} {
      error "$input has $count flops, over the limit of $limit"
    }
    if {$y > [[$block getCoreArea] yMin]} {
      error "$output is not on the south edge"
    }
    incr chained $count
    lappend lines [format "%-14s %-15s %4d flops  output at x %.2f um" $input $output $count [expr {$x / 1000.0}]]
  }
  lassign [count_scan_flops] flops spares
  if {$chained != $flops} {
    error "$chained of $flops flops are on chains"
  }
  lappend lines "$chained flops on [llength $inputs] chains, and $spares spare flops off them"
  write_report $report $lines
}

# the scan flops of the design and the spare flops, which stay off the chains
proc count_scan_flops {} {
  set flops 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr flops
    }
  }
  list $flops $spares
}
