# Register clones by placement

# The registers of the broadcast and reset trees of both levels, by name.
# The reset synchronizers stay single, because two copies of a second stage
# can resolve the first stage's output in different cycles.
set ::clone_patterns {
  {^u_broadcast\.stage_(a|b)(_cfg_valid)?\[\d+\]}
  {^(tile|top)_reset_[abc]\M}
  {^(strobe|gate|tick|cfg_valid|rsm_valid|coef_valid)_in\$}
  {^(shift|cfg_addr|cfg_data|rsm_frac|coef_addr|coef_data)_in\[}
  {^g_lane\[\d+\]\.u_lane\.(load|tick|rsm_valid_lane|rsm_frac_lane|shift_taken|round_shift|read_coil)\M}
  {^u_reset_tree\.}
}

# most loads of a register, counted through buffers and inverters
set ::clone_limit 32

proc clone_repeater {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)\w*_ASAP7_} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)\w*_ASAP7_} $name]} {
    return inverter
  }
  return ""
}

# The loads behind a register's output through buffers and inverters, each
# as {object parity}, where the object is an instance pin or a port and the
# parity counts the inverters on the way, and the repeaters passed.
proc clone_tree {net} {
  set loads {}
  set repeaters {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net parity]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [clone_repeater [$inst getMaster]]
      if {$kind eq ""} {
        lappend loads [list $iterm $parity]
        continue
      }
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet] [expr {$parity + ($kind eq "inverter")}]
        }
      }
    }
  }
  list $loads $repeaters
}

# where a load stands, in database units
proc clone_load_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split loads, each {x y load parity}, into parts of near equal count by
# halving the wider side again and again.
proc clone_split {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(ceil([llength $points] * $first / double($parts)))}]
  concat [clone_split [lrange $points 0 $cut-1] $first] [clone_split [lrange $points $cut end] [expr {$parts - $first}]]
}

# the centre of some loads in database units
proc clone_centre {points} {
  set count [llength $points]
  list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
}

# Place an instance on the row and site nearest a point, in the row's
# orientation. Detailed placement legalizes it later.
proc clone_place {inst x y} {
  set block [ord::get_db_block]
  set best ""
  set distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set gap [expr {abs($y - [$box yMin])}]
    if {$gap < $distance && $x >= [$box xMin] && $x <= [$box xMax]} {
      set distance $gap
      set best $row
    }
  }
  if {$best eq ""} {
    set best [lindex [$block getRows] 0]
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

# Make a copy of a register on the same inputs, save the scan input, and
# give it an output net of its own.
proc clone_copy {register name output_pin} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$register getMaster] $name]
  foreach iterm [$register getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "SI" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$copy findITerm $output_pin] connect $net
  return $copy
}

# Split one register's loads by where they stand over the register and new
# copies of it, each driving at most the limit with the scan chain counted,
# and return a line that says what was done. The tree of buffers and
# inverters behind the register goes, since repair rebuilds it on the new
# nets, and a load that sat behind an odd count of inverters gets an
# inverter of its part. The copies join the scan chain right after the
# register, so that every flop stays on a chain.
proc clone_register {register limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output ""
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return ""
  }
  set net [$output getNet]
  lassign [clone_tree $net] loads repeaters
  if {[llength $loads] <= $limit} {
    return ""
  }

  # the next flop or port of the scan chain stays off the parts
  set chain ""
  set points {}
  foreach load $loads {
    lassign $load object parity
    set chained [expr {[string match *dbBTerm* $object] ? [string match scan_out* [$object getName]] \
      : [[$object getMTerm] getName] eq "SI"}]
    if {$chained && $chain eq ""} {
      set chain $load
      continue
    }
    lappend points [list {*}[clone_load_place $object] $object $parity]
  }

  # one register a part, each with room for the chain's next scan input
  set parts [expr {int(ceil([llength $points] / double($limit - 1)))}]
  set groups [clone_split $points $parts]

  # free the loads and take the old tree apart
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach repeater [lsort -unique $repeaters] {
    set nets {}
    foreach iterm [$repeater getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $repeater
    foreach old $nets {
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }

  # the register keeps the part nearest to it, in the order of the split
  set box [$register getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 0
  set distance inf
  for {set part 0} {$part < [llength $groups]} {incr part} {
    lassign [clone_centre [lindex $groups $part]] x y
    set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $part
    }
  }
  set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]

  # wire each part to its register, through an inverter where the load needs one
  set name [$register getName]
  set output_pin [[$output getMTerm] getName]
  regexp {_ASAP7_75t_(\w+)$} [[$register getMaster] getName] -> flavour
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavour]
  set drivers [list $register]
  set nets [list $net]
  set texts {}
  for {set part 0} {$part < [llength $groups]} {incr part} {
    set group [lindex $groups $part]
    lassign [clone_centre $group] x y
    if {$part == 0} {
      set driver $register
      set part_net $net
    } else {
      set driver [clone_copy $register ${name}_clone$part $output_pin]
      clone_place $driver $x $y
      set part_net [[$driver findITerm $output_pin] getNet]
      lappend drivers $driver
      lappend nets $part_net
    }
    set inverted ""
    foreach point $group {
      lassign $point - - object parity
      if {$parity % 2 == 0} {
        $object connect $part_net
        continue
      }
      if {$inverted eq ""} {
        set gate [odb::dbInst_create $block $inverter ${name}_clone${part}_inverter]
        clone_place $gate $x $y
        [$gate findITerm A] connect $part_net
        set inverted [odb::dbNet_create $block ${name}_clone${part}_inverted]
        [$gate findITerm Y] connect $inverted
      }
      $object connect $inverted
    }
    lappend texts [format "%s %d loads at %.1f %.1f um" [$driver getName] [llength $group] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # link the copies into the scan chain after the register
  for {set part 1} {$part < [llength $drivers]} {incr part} {
    [[lindex $drivers $part] findITerm SI] connect [lindex $nets $part-1]
  }
  if {$chain ne ""} {
    lassign $chain object parity
    if {$parity % 2 == 0} {
      $object connect [lindex $nets end]
    } else {
      set gate [odb::dbInst_create $block $inverter ${name}_clone_chain_inverter]
      clone_place $gate {*}[clone_load_place $object]
      [$gate findITerm A] connect [lindex $nets end]
      set inverted [odb::dbNet_create $block ${name}_clone_chain_inverted]
      [$gate findITerm Y] connect $inverted
      $object connect $inverted
    }
  }
  format "%s: %d loads on %d registers: %s" [string map {\\ {}} $name] [llength $loads] [llength $drivers] \
    [string map {\\ {}} [join $texts ", "]]
}

# Clone every register of the broadcast and reset trees that drives more
# than the limit, and report which were cloned.
proc clone_broadcast_registers {{limit ""}} {
  if {$limit eq ""} {
    set limit $::clone_limit
  }
  set block [ord::get_db_block]

  # Copies load the register ahead of them, which may then pass the limit
  # in turn, so the search runs again until no register is over it.
  set lines {}
  for {set round 1} {$round <= 4} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      foreach pattern $::clone_patterns {
        if {[regexp $pattern $name]} {
          lappend candidates $inst
          break
        }
      }
    }
    set found 0
    foreach register $candidates {
      set line [clone_register $register $limit]
      if {$line ne ""} {
        lappend lines $line
        incr found
      }
    }
    if {!$found} {
      break
    }
  }
  if {![llength $lines]} {
    set lines [list "no register of the broadcast and reset trees drives more than $limit loads, of [llength $candidates] checked"]
  } else {
    set lines [linsert $lines 0 "[llength $lines] registers of the broadcast and reset trees drove more than $limit loads and were cloned"]
  }
  foreach line $lines {
    puts $line
  }
  if {[info commands write_report] ne "" && [info exists ::env(FLOW_BUILD)]} {
    write_report [expr {[info exists ::clone_stage] ? $::clone_stage : "5_place"}]_clones.txt $lines
  }
  return $lines
}

clone_broadcast_registers
