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
# return for each its ports, its length and the place of its output pin in
# database units. A chain that branches, inverts on a wire, ends on a flop
# that samples a port, or reaches no output port is an error.
proc trace_chains {inputs outputs} {
  set block [ord::get_db_block]
  set lines {}
  foreach input $inputs {
    set net [[$block findBTerm $input] getNet]
    set count 0
    set last ""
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
      set net [[$object findITerm QN] getNet]
    }
    if {$last ne "" && [samples_port $last]} {
      error "chain from $input ends on [$last getName], which samples a port"
    }
    set box [[lindex [[$block findBTerm $object] getBPins] 0] getBBox]
    lappend lines [list $input $object $count [$box xMin] [$box yMin]]
  }
  return $lines
}
