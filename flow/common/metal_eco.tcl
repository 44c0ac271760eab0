# Metal-only ECO on spare cells

source flow/common/scan.tcl
source flow/common/spares.tcl

# The patch calls the eco_* procedures below, which only note each step.
# eco_apply then takes the spares, rewires them, sweeps the dead logic and
# returns the nets whose pins changed. No cell is added, moved or removed.
set ::eco_gates {}
set ::eco_registers {}
set ::eco_data {}
set ::eco_ties {}

proc eco_gate {id master pins} {
  lappend ::eco_gates [list $id $master $pins]
}

proc eco_new_register {id name kind root} {
  lappend ::eco_registers [list $id $name $kind $root]
}

proc eco_connect_data {target source} {
  lappend ::eco_data [list $target $source D ""]
}

# a pin behind a changed register's data, which takes a new net
proc eco_connect_pin {target pin source register} {
  lappend ::eco_data [list $target $source $pin $register]
}

proc eco_move_revision {tie loads} {
  lappend ::eco_ties [list $tie $loads]
}

# an instance or net by name, with an error where it is missing
proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the tie net of a spare cell's cluster
proc eco_tie_net {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  eco_net ${cluster}_low
}

# Free spares by master: a spare whose inputs are all on its cluster's tie
# net and whose output is open.
proc eco_free_spares {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
      continue
    }
    set tie [eco_tie_net $inst]
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set open 0
      } elseif {[$iterm isInputSignal] && $net ne $tie} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

# Take the free spare nearest a place among the master and its other size,
# for an inverter or a buffer.
set ::eco_sizes {
  INVx1_ASAP7_75t_L {INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L}
  INVx3_ASAP7_75t_L {INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L}
  BUFx2_ASAP7_75t_L {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  BUFx4_ASAP7_75t_L {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}

proc eco_take_spare {master place use} {
  set masters [expr {[dict exists $::eco_sizes $master] ? [dict get $::eco_sizes $master] : [list $master]}]
  set candidates {}
  foreach name $masters {
    if {![dict exists $::eco_free $name]} {
      continue
    }
    foreach inst [dict get $::eco_free $name] {
      lappend candidates [list $inst [eco_distance [eco_centre $inst] $place]]
    }
  }
  if {[llength $candidates] == 0} {
    error "no free spare $masters is left"
  }

  # Among the spares within the window of the nearest, take the one that
  # leaves the fewest registers out of a complete cluster's reach, then the
  # nearest.
  set candidates [lsort -integer -index 1 $candidates]
  set nearest [lindex $candidates 0 1]
  set best ""
  foreach candidate $candidates {
    lassign $candidate inst distance
    if {$distance > $nearest + $::eco_reach_window} {
      break
    }
    set score [list [eco_reach_loss $inst] $distance]
    if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] ||
        ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
      set best [list $inst $score]
    }
  }
  lassign $best best score
  set name [[$best getMaster] getName]
  dict set ::eco_free $name [lsearch -all -inline -not -exact [dict get $::eco_free $name] $best]
  dict set ::eco_uses [$best getName] [list $best $use]
  eco_reach_take $best
  return $best
}

# Reach of the spares. A cluster is complete while it has both inverter
# sizes, both buffer sizes and one free cell of every other kind, and every
# register must stay within the level's reach of a complete cluster,
# counted to the cluster's farthest free cell, as the spare check counts it.
set ::eco_kinds {
  inv_small inverter inv_large inverter buf_small buffer buf_large buffer nand2_a nand2 nand2_b nand2
  nor2_a nor2 nor2_b nor2 aoi21 aoi21 oai21 oai21 xor2 xor2 xnor2 xnor2 flop flop
}
set ::eco_kind_needs {inverter 2 buffer 2 nand2 1 nor2 1 aoi21 1 oai21 1 xor2 1 xnor2 1 flop 1}

proc eco_cluster_complete {cells} {
  set counts {}
  foreach {kind inst} $cells {
    dict incr counts [dict get $::eco_kinds $kind]
  }
  dict for {kind need} $::eco_kind_needs {
    if {![dict exists $counts $kind] || [dict get $counts $kind] < $need} {
      return 0
    }
  }
  return 1
}

# the free cells of every cluster, and the complete clusters within reach of
# every register
proc eco_reach_setup {reach_um window_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_reach [expr {round($reach_um * $dbu)}]
  set ::eco_reach_window [expr {round($window_um * $dbu)}]
  set ::eco_clusters {}
  dict for {master insts} $::eco_free {
    foreach inst $insts {
      if {[regexp {^(spare_\d+)_(.*)$} [$inst getName] -> cluster kind] && [dict exists $::eco_kinds $kind]} {
        dict lappend ::eco_clusters $cluster $kind $inst
      }
    }
  }
  set places {}
  dict for {cluster cells} $::eco_clusters {
    if {[eco_cluster_complete $cells]} {
      dict set places $cluster [lmap {kind inst} $cells { eco_centre $inst }]
    }
  }
  set ::eco_cover {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [eco_centre $inst] x y
    set within {}
    dict for {cluster cells} $places {
      set far 0
      foreach cell $cells {
        set far [expr {max($far, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y))}]
        if {$far > $::eco_reach} {
          break
        }
      }
      if {$far <= $::eco_reach} {
        lappend within $cluster
      }
    }
    lappend ::eco_cover $within
  }
  set uncovered [llength [lsearch -all -exact $::eco_cover {}]]
  puts "reach of the spares: [llength $::eco_cover] registers, $uncovered of them out of reach of a complete cluster before the change"
}

# whether taking a spare breaks its cluster
proc eco_breaks {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  set cells [dict get $::eco_clusters $cluster]
  set left {}
  foreach {kind other} $cells {
    if {$other ne $inst} {
      lappend left $kind $other
    }
  }
  list $cluster [expr {[eco_cluster_complete $cells] && ![eco_cluster_complete $left]}] $left
}

# the registers that taking a spare would leave out of reach
proc eco_reach_loss {inst} {
  lassign [eco_breaks $inst] cluster breaks
  if {!$breaks} {
    return 0
  }
  set lost 0
  foreach within $::eco_cover {
    if {[llength $within] == 1 && [lindex $within 0] eq $cluster} {
      incr lost
    }
  }
  return $lost
}

proc eco_reach_take {inst} {
  lassign [eco_breaks $inst] cluster breaks left
  dict set ::eco_clusters $cluster $left
  if {$breaks} {
    set ::eco_cover [lmap within $::eco_cover { lsearch -all -inline -not -exact $within $cluster }]
  }
}

# Take a net off a pin and put another on it. Spares, their tie nets and
# the revision ties are dont_touch, which odb enforces on every edit.
proc eco_rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      dict set ::eco_touched [$other getName] $other
      if {![dict exists $::eco_held [$other getName]]} {
        dict set ::eco_held [$other getName] [list $other [$other isDoNotTouch]]
      }
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set ::eco_lost [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $inst_held
  return $old
}

# give dont_touch back to every net that had it
proc eco_hold_again {} {
  dict for {name entry} $::eco_held {
    lassign $entry net held
    $net setDoNotTouch $held
  }
}

# Follow a clock from its root through buffers and inverters, and return
# each net that reaches register clock pins with its parity and sinks.
proc eco_clock_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential]} {
        if {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $inst
        }
      } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
        set parity [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $parity]
          }
        }
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $inverted $sinks]
    }
  }
  return $leaves
}

# Pick the clock leaf for a new register: the right clock, no inversion,
# and the sink nearest the flop, which adds the least wire to the leaf.
proc eco_clock_leaf {kind root flop} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL"} {
      error "no clock port $root"
    }
    set net [$bterm getNet]
  } else {
    set net "NULL"
    foreach iterm [[eco_instance $root] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "the clock root $kind $root drives no net"
  }
  set place [eco_centre $flop]
  set best ""
  foreach leaf [eco_clock_leaves $net] {
    lassign $leaf leaf_net inverted sinks
    if {$inverted} {
      continue
    }
    set nearest ""
    foreach sink $sinks {
      set distance [eco_distance [eco_centre $sink] $place]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set score [list $nearest [llength $sinks]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] ||
        ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
      set best [list $leaf_net $score]
    }
  }
  if {$best eq ""} {
    error "no clock leaf below $kind $root"
  }
  return $best
}

# The place that a gate or register of the patch should stand near: the
# middle of its loads, or with partial of the loads placed so far.
proc eco_target {id {partial 0}} {
  set places {}
  foreach consumer [dict get $::eco_consumers $id] {
    if {[string match instance:* $consumer]} {
      lappend places [eco_centre [eco_instance [string range $consumer 9 end]]]
    } elseif {[dict exists $::eco_spare $consumer]} {
      lappend places [eco_centre [dict get $::eco_spare $consumer]]
    } elseif {!$partial} {
      return ""
    }
  }
  if {[llength $places] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# the net of a source of the patch
proc eco_source_net {source consumer} {
  lassign $source kind name
  switch $kind {
    net { return [eco_net $name] }
    gate - register { return [dict get $::eco_outputs $name] }
    const {
      if {$name != 0} {
        error "a constant 1 reaches $consumer without an inverter"
      }
      return [eco_tie_net [eco_nearest_tie $consumer]]
    }
  }
  error "unknown source $source"
}

# the spare tie cell nearest an instance
proc eco_nearest_tie {inst} {
  set best ""
  foreach tie $::eco_tie_cells {
    set distance [eco_distance [eco_centre $tie] [eco_centre $inst]]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  return $best
}

# The level's own scan chains, each as its input port, output port and
# flops in order. A scan input that reaches a hardened block's pin feeds
# the block's own chain and is left out.
proc eco_chains {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend inputs [$bterm getName]
    } elseif {[string match scan_out* [$bterm getName]]} {
      lappend outputs [$bterm getName]
    }
  }
  set chains {}
  foreach input [lsort -dictionary $inputs] {
    set net [[$block findBTerm $input] getNet]
    if {$net eq "NULL" || [eco_reaches_block $net]} {
      continue
    }
    set members {}
    while 1 {
      set loads [scan_loads $net $outputs]
      if {[llength $loads] != 1} {
        error "scan chain from $input branches or stops after [llength $members] flops"
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        break
      }
      lappend members $object
      set net [[$object findITerm QN] getNet]
    }
    lappend chains [list $input $object $members]
  }
  return $chains
}

# a net reaches a pin of a hardened block through buffers and inverters
proc eco_reaches_block {net} {
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[repeater_kind [$inst getMaster]] ne ""} {
        lappend todo [signal_net $inst 1]
      }
    }
  }
  return 0
}

# Put a new register's spare flop on a scan chain, between two neighbours
# on one chain: it takes the scan input of the later one, and that one
# takes its output. The link that adds the least wire wins, and a
# neighbour on another clock leaf counts 10 um more, since its skew eats
# into the shift path's hold. Every flop inverts, so the chain's polarity
# flips, which the scan shift testbench reads from the netlist.
proc eco_stitch_scan {id flop limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set place [eco_centre $flop]
  set clock [[$flop findITerm CLK] getNet]
  set best ""
  foreach chain [eco_chains] {
    lassign $chain input output members
    if {[llength $members] + 1 > $limit} {
      continue
    }
    for {set k 1} {$k < [llength $members]} {incr k} {
      set before [lindex $members [expr {$k - 1}]]
      set after [lindex $members $k]
      set near [eco_centre $before]
      set far [eco_centre $after]
      set added [expr {[eco_distance $near $place] + [eco_distance $place $far] - [eco_distance $near $far]}]
      set other [expr {([[$before findITerm CLK] getNet] ne $clock) + ([[$after findITerm CLK] getNet] ne $clock)}]
      set score [expr {$added + 10 * $dbu * $other}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $input [llength $members] $before $after $added $other]
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain has room under $limit flops for [$flop getName]"
  }
  lassign $best score input length before after added other
  set scan_input [[$after findITerm SI] getNet]
  set enable [[$after findITerm SE] getNet]
  eco_rewire [$flop findITerm SI] $scan_input
  eco_rewire [$flop findITerm SE] $enable
  eco_rewire [$after findITerm SI] [[$flop findITerm QN] getNet]
  lappend ::eco_scan_links [list $input [$before getName] [$after getName] [list [$flop getName] SI] [list [$after getName] SI]]
  format "scan of %s: %s into chain %s between %s and %s, SI from %s, SE from %s, %d flops now, %.2f um more wire, %d neighbours on another clock leaf" \
    $id [$flop getName] $input [$before getName] [$after getName] [$scan_input getName] [$enable getName] \
    [expr {$length + 1}] [expr {double($added) / $dbu}] $other
}

# Trace the chains again and hold them to the scan rules: each within the
# limit, and every flop on one but the spare flops left unused.
proc eco_check_chains {limit} {
  set used {}
  dict for {id inst} $::eco_spare {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set used [$inst getName] 1
    }
  }
  set chained {}
  set lines {}
  foreach chain [eco_chains] {
    lassign $chain input output members
    if {[llength $members] > $limit} {
      error "scan chain from $input has [llength $members] flops, over the limit of $limit"
    }
    foreach flop $members {
      dict set chained [$flop getName] 1
    }
    set spares [llength [lmap flop $members { expr {[dict exists $used [$flop getName]] ? 1 : [continue]} }]]
    if {$spares} {
      lappend lines "scan chain $input to $output: [llength $members] flops, $spares of them used spare flops"
    }
  }
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* $name] && ![dict exists $used $name]} {
      continue
    }
    if {![dict exists $chained $name]} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] flops on no scan chain, such as [lrange $loose 0 4]"
  }
  lappend lines "scan chains hold all [dict size $chained] flops, [dict size $used] of them used spare flops, none over $limit"
  return $lines
}

# Report the clusters that gave cells, what each gave and what each has
# left, and write the used spare cells as a table for the spare check.
proc eco_spare_report {} {
  set free {}
  dict for {master insts} [eco_free_spares] {
    foreach inst $insts {
      dict set free [$inst getName] 1
    }
  }
  set clusters {}
  dict for {name entry} $::eco_uses {
    regexp {^(spare_\d+)_} $name -> cluster
    dict lappend clusters $cluster $name
  }
  set lines {}
  set rows [list "instance\tmaster\tcluster\tuse"]
  foreach cluster [lsort [dict keys $clusters]] {
    set gave {}
    foreach name [lsort [dict get $clusters $cluster]] {
      lassign [dict get $::eco_uses $name] inst use
      set kind [string range $name [string length ${cluster}_] end]
      lappend gave "$kind ([[$inst getMaster] getName], $use)"
      lappend rows "$name\t[[$inst getMaster] getName]\t$cluster\t$use"
    }
    set left {}
    foreach {kind master} $::spare_cells {
      if {[dict exists $free ${cluster}_$kind]} {
        lappend left $kind
      }
    }
    lappend lines "spare cluster $cluster gave [llength $gave]: [join $gave {, }]"
    lappend lines "spare cluster $cluster has [llength $left] free: [expr {[llength $left] ? [join $left {, }] : {none}}]"
  }
  set totals {}
  foreach {kind master} $::spare_cells {
    dict set totals $kind 0
  }
  foreach name [dict keys $free] {
    if {[regexp {^spare_\d+_(.*)$} $name -> kind] && [dict exists $totals $kind]} {
      dict incr totals $kind
    }
  }
  lappend lines "free spare cells left in the level: [join [lmap {kind count} $totals { string cat $kind " " $count }] {, }]"
  write_report 12_metal_eco_spares.tsv $rows
  return $lines
}

# Apply the noted steps. Returns a report as a list of lines.
proc eco_apply {} {
  set block [ord::get_db_block]
  set ::eco_touched {}
  set ::eco_all_touched {}
  set ::eco_held {}
  set ::eco_free [eco_free_spares]
  eco_reach_setup $::env(METAL_ECO_REACH_UM) $::env(METAL_ECO_REACH_WINDOW_UM)
  set ::eco_uses {}
  set ::eco_scan_links {}
  set ::eco_lost {}
  set ::eco_tie_cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
      lappend ::eco_tie_cells $inst
    }
  }
  set report {}

  # consumers of each gate and register of the patch
  set ::eco_consumers {}
  set items {}
  foreach gate $::eco_gates {
    dict set ::eco_consumers [lindex $gate 0] {}
    lappend items [lindex $gate 0]
  }
  foreach register $::eco_registers {
    dict set ::eco_consumers [lindex $register 0] {}
    lappend items [lindex $register 0]
  }
  set sources {}
  foreach gate $::eco_gates {
    lassign $gate id master pins
    foreach {pin source} $pins {
      lappend sources [list $source $id]
    }
  }
  foreach data $::eco_data {
    lassign $data target source pin
    lassign $target kind name
    lappend sources [list $source [expr {$kind eq "instance" ? "instance:$name" : $name}]]
  }
  foreach entry $sources {
    lassign $entry source consumer
    if {[lindex $source 0] in {gate register}} {
      dict lappend ::eco_consumers [lindex $source 1] $consumer
    }
  }

  # Take spares from the loads backwards: each goes to the free spare of
  # its master nearest the middle of its placed loads.
  set masters {}
  foreach gate $::eco_gates {
    dict set masters [lindex $gate 0] [lindex $gate 1]
  }
  foreach register $::eco_registers {
    dict set masters [lindex $register 0] SDFHx1_ASAP7_75t_L
  }
  set ::eco_spare {}
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  while {[dict size $::eco_spare] < [llength $items]} {
    set chosen ""
    foreach id $items {
      if {[dict exists $::eco_spare $id]} {
        continue
      }
      set target [eco_target $id]
      if {$target ne ""} {
        set chosen $id
        break
      }
    }
    # A loop through new registers: start from a register with a placed
    # load, at the middle of its placed loads, else from any item that has
    # one, else from the core's middle.
    if {$chosen eq ""} {
      set ranked {}
      foreach id $items {
        if {![dict exists $::eco_spare $id]} {
          lappend ranked [list [expr {[eco_target $id 1] eq ""}] [expr {![string match r* $id]}] $id]
        }
      }
      set chosen [lindex [lsort -index 0 -integer [lsort -index 1 -integer $ranked]] 0 2]
      set target [eco_target $chosen 1]
      if {$target eq ""} {
        set target $middle
      }
    }
    set use [expr {[string match g* $chosen] ? "gate $chosen" : "register $chosen"}]
    dict set ::eco_spare $chosen [eco_take_spare [dict get $masters $chosen] $target $use]
  }

  # a new net on the output of each taken spare
  set ::eco_outputs {}
  foreach id $items {
    set inst [dict get $::eco_spare $id]
    set net [odb::dbNet_create $block eco_$id]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        eco_rewire $iterm $net
      }
    }
    dict set ::eco_outputs $id $net
  }

  # wire the gates
  foreach gate $::eco_gates {
    lassign $gate id master pins
    set inst [dict get $::eco_spare $id]
    set line "gate $id: [$inst getName] ([[$inst getMaster] getName])"
    foreach {pin source} $pins {
      # a low input stays on the cluster's own tie net
      if {$source eq "const 0"} {
        append line " $pin=low"
        continue
      }
      set net [eco_source_net $source $inst]
      eco_rewire [$inst findITerm $pin] $net
      append line " $pin=[$net getName]"
    }
    lappend report "$line -> [[dict get $::eco_outputs $id] getName]"
  }

  # clock each new register from the nearest leaf of its clock
  foreach register $::eco_registers {
    lassign $register id name kind root
    set flop [dict get $::eco_spare $id]
    lassign [eco_clock_leaf $kind $root $flop] leaf score
    set before [llength [$leaf getITerms]]
    eco_rewire [$flop findITerm CLK] $leaf
    lappend report "register $id ($name): [$flop getName] (SDFHx1_ASAP7_75t_L), QN on [[dict get $::eco_outputs $id] getName]"
    lappend report [format "clock of %s: leaf %s of %s %s, %d pins before, nearest sink %.2f um from the flop" \
      $id [$leaf getName] $kind $root $before [expr {double([lindex $score 0]) / [$block getDbUnitsPerMicron]}]]
    set ::eco_leaves([$leaf getName]) $id
  }

  # put each new register on a scan chain
  foreach register $::eco_registers {
    lassign $register id
    lappend report [eco_stitch_scan $id [dict get $::eco_spare $id] $::env(FLOW_CHAIN_LIMIT)]
  }

  # rewire the register data and the single pins, and note the old nets for the sweep
  set dead {}
  foreach data $::eco_data {
    lassign $data target source pin register
    lassign $target kind name
    if {$kind eq "instance"} {
      set inst [eco_instance $name]
    } else {
      set inst [dict get $::eco_spare $name]
    }
    set net [eco_source_net $source $inst]
    set old [eco_rewire [$inst findITerm $pin] $net]
    if {$old ne "NULL" && $old ne $net} {
      lappend dead $old
    }
    set what [expr {$register eq "" ? "data of [$inst getName]" : "pin [$inst getName]/$pin of $register"}]
    lappend report "$what from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
  }

  # Move each revision bit's loads to the other tie cell of its pair. The
  # loads go by their pins, since repair can join the nets of equal ties.
  set count 0
  foreach tie $::eco_ties {
    lassign $tie name loads
    set inst [eco_instance $name]
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_revision_$count]
      eco_rewire $output $net
    }
    incr count
    foreach load $loads {
      lassign $load load_name pin
      set old [eco_rewire [[eco_instance $load_name] findITerm $pin] $net]
      lappend report "revision load $load_name/$pin from [$old getName] to [$net getName] of $name"
    }
  }

  # Sweep the logic that drove only the old data: a dead gate stays where
  # it stands, with its inputs on the nearest spare tie net.
  set swept 0
  while {[llength $dead]} {
    set dead [lassign $dead net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch] || [string match spare_* [$driver getName]]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set live 1
          }
        }
      }
    }
    if {$live} {
      continue
    }
    set tie [eco_tie_net [eco_nearest_tie $driver]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend dead [eco_rewire $iterm $tie]
      }
    }
    lappend report "swept [$driver getName] ([$master getName]), inputs on [$tie getName]"
    incr swept
  }
  lappend report "swept $swept dead cells"
  eco_hold_again
  set ::eco_all_touched $::eco_touched
  return $report
}

# a summary of every signal net's wiring, to find the nets that the router changed
proc eco_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wiring [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set wiring [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wiring
}

# every cell's master and place, to show that none was added, moved or removed
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Route the nets whose pins changed. A net that lost a pin loses its wire,
# which would otherwise end at the old pin. A net that only gained pins
# keeps its wire, and the router adds the branches to the new pins, so
# that a long net that feeds a spare gate keeps its route and its delay.
# Where the router stops on a pin without an access point (DRT-1231),
# take the wires off the nets that it names too and route again.
proc eco_route {touched drc_report layers} {
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $::eco_lost [$net getName]]} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  lassign $layers bottom top
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1} message]} {
      return $round
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set more 0
    foreach name [regexp -all -inline {net\s+(\S+)} $message] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr more
      }
    }
    puts "detailed route stopped on a pin without access (DRT-1231), $more more nets unrouted, round [expr {$round + 1}]"
    if {$more == 0} {
      error $message
    }
  }
  error "detailed route did not finish in three rounds"
}

# The register pins whose data the ECO changed, as instance and pin names:
# the rewired data pins, the data of a register behind a rewired single
# pin, and the scan inputs of the new chain links.
proc eco_data_pins {} {
  set pins {}
  foreach data $::eco_data {
    lassign $data target source pin register
    lassign $target kind name
    if {$register ne ""} {
      set entry [list [[eco_instance $register] getName] D]
    } else {
      set inst [expr {$kind eq "instance" ? [eco_instance $name] : [dict get $::eco_spare $name]}]
      set entry [list [$inst getName] D]
    }
    if {$entry ni $pins} {
      lappend pins $entry
    }
  }
  foreach link $::eco_scan_links {
    lappend pins {*}[lrange $link 3 end]
  }
  return $pins
}

# the hold slack of an instance's pin at the fast corner
proc eco_hold_slack {inst pin} {
  get_property [get_pins [string map {[ \\[ ] \\]} $inst]/$pin] slack_min
}

# Pad each rewired data pin that misses hold by the margin with a free
# spare buffer near its register, between the pin and its net, and route
# the changed nets again. Returns report lines.
proc eco_pad_hold {margin drc_report layers {rounds 4}} {
  set report {}
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -for_timing
    set short {}
    foreach entry [eco_data_pins] {
      lassign $entry name pin
      set slack [eco_hold_slack $name $pin]
      if {$slack < $margin} {
        lappend short [list $name $pin $slack]
      }
    }
    if {[llength $short] == 0} {
      return $report
    }
    global_route -start_incremental
    set ::eco_touched {}
    set ::eco_held {}
    foreach entry $short {
      lassign $entry name pin slack
      set inst [eco_instance $name]
      set buffer [eco_take_spare BUFx2_ASAP7_75t_L [eco_centre $inst] "hold pad of $name/$pin"]
      set master [[$buffer getMaster] getName]
      set net [odb::dbNet_create [ord::get_db_block] eco_hold_$count]
      incr count
      set old [eco_rewire [$inst findITerm $pin] $net]
      eco_rewire [$buffer findITerm Y] $net
      eco_rewire [$buffer findITerm A] $old
      lappend report [format "hold of %s/%s %.1f ps: spare %s (%s) from %s to %s" $name $pin $slack \
        [$buffer getName] $master [$old getName] [$net getName]]
      foreach other [dict keys $::eco_touched] {
        dict set ::eco_all_touched $other [dict get $::eco_touched $other]
      }
    }
    eco_hold_again
    eco_route [dict values $::eco_touched] $drc_report $layers
  }
  error "hold of the rewired registers still short after $rounds rounds of spare buffers"
}

# the worst slew at the slow corner on any pin of a net
proc eco_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A source net that the ECO tapped takes the spare gates' wire and pins on
# top of its own loads. Where a pin of such a net comes within the margin of
# the slew limit, put the spare gates' pins behind a free spare buffer at
# the net's driver, so that the net keeps nearly its old load, and route the
# changed nets again. Returns report lines.
proc eco_repair_slew {limit_ps drc_report layers {rounds 3}} {
  set report {}
  set count 0
  set buffered {}
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -for_timing
    set slow {}
    foreach name [lsort [dict keys $::eco_all_touched]] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || [dict exists $buffered $name] || [string match eco_* $name]} {
        continue
      }
      set slew [eco_net_slew $net]
      if {$slew > $limit_ps} {
        lappend slow [list $net $slew]
      }
    }
    if {[llength $slow] == 0} {
      return $report
    }
    global_route -start_incremental
    set ::eco_touched {}
    set ::eco_held {}
    foreach entry $slow {
      lassign $entry net slew
      set driver ""
      set added {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
          lappend added $iterm
        }
      }
      if {$driver eq "" || [llength $added] == 0} {
        error "net [$net getName] has a slew of [format %.1f $slew] ps and no spare gate loads to move behind a buffer"
      }
      set buffer [eco_take_spare BUFx4_ASAP7_75t_L [eco_centre $driver] "slew buffer of [$net getName]"]
      set branch [odb::dbNet_create [ord::get_db_block] eco_slew_$count]
      incr count
      foreach iterm $added {
        eco_rewire $iterm $branch
      }
      eco_rewire [$buffer findITerm Y] $branch
      eco_rewire [$buffer findITerm A] $net
      dict set buffered [$net getName] 1
      lappend report [format "slew of %s %.1f ps: spare %s (%s) at its driver %s drives the %d spare gate pins on %s" \
        [$net getName] $slew [$buffer getName] [[$buffer getMaster] getName] [$driver getName] [llength $added] \
        [$branch getName]]
      foreach other [dict keys $::eco_touched] {
        dict set ::eco_all_touched $other [dict get $::eco_touched $other]
      }
    }
    eco_hold_again
    eco_route [dict values $::eco_touched] $drc_report $layers
  }
  error "slew of the tapped nets still over $limit_ps ps after $rounds rounds of spare buffers"
}

# Extract a DEF of the open database as the finish does: in sign-off's
# engine where the build names one (extract_final), else in the router.
proc eco_extract {name def spef} {
  if {![info exists ::env(FLOW_EXTRACT_RUN)] || $::env(FLOW_EXTRACT_RUN) eq ""} {
    extract_parasitics
    write_spef $spef
    return
  }
  set folder $::env(FLOW_BUILD)/extraction_$name
  file delete -force $folder
  file mkdir $folder
  write_lef $folder/final.lef
  set script [open $folder/extract.tcl w]
  puts $script [list source [file normalize flow/common/stage.tcl]]
  puts $script [list extract_as_signoff [lsort [glob $folder/final*.lef]] [file normalize $def] [file normalize $spef]]
  close $script
  puts "extracting $def, log in $folder/extract.log"
  if {[catch {exec {*}$::env(FLOW_EXTRACT_RUN) $folder/extract.tcl > $folder/extract.log 2>@1} message]} {
    error "extraction of $def failed, see $folder/extract.log: $message"
  }
}

# Run the ECO on the open base database: rewire as the patch says, route,
# pad hold, check as the finish does, and write the final files and the
# stage's reports. layers gives the bottom and top routing layers.
proc eco_run {patch layers hold_margin} {
  set build $::env(FLOW_BUILD)
  set drc $build/reports/12_metal_eco_drc.rpt

  # Note the cells and wiring of the base, and extract it as the ECO's
  # layout will be, so that the timing before and after compares alike.
  set cells_before [eco_cells]
  set wiring_before [eco_wiring]
  eco_extract base $::env(ECO_BASE_DEF) $build/base.spef

  # rewire spares as the patch says, in an incremental global route
  lassign $layers bottom top
  set_routing_layers -signal $bottom-$top -clock $bottom-$top
  global_route -start_incremental
  source $patch
  set report [eco_apply]
  puts [join $report "\n"]
  set touched [dict values $::eco_touched]
  puts "rerouting [llength $touched] nets whose pins changed"
  set rounds [eco_route $touched $drc $layers]

  # buffer the tapped nets whose slew comes near the limit, then pad the
  # rewired registers' hold with spare buffers
  set slew [eco_repair_slew $::env(METAL_ECO_SLEW_PS) $drc $layers]
  puts [join $slew "\n"]
  set padding [concat $slew [eco_pad_hold $hold_margin $drc $layers]]
  puts [join $padding "\n"]

  # hold the chains to the scan rules, and note what the clusters gave
  set chains [eco_check_chains $::env(FLOW_CHAIN_LIMIT)]
  puts [join $chains "\n"]
  set spares [eco_spare_report]
  puts [join $spares "\n"]

  # check as the finish does
  check_placement -verbose
  set violations [count_route_violations [file tail $drc]]
  if {$violations > 0} {
    error "$violations router violations after the ECO"
  }
  set unrouted [count_unrouted_nets]
  if {$unrouted > 0} {
    error "$unrouted nets have no wire after the ECO"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "$antennas antenna violations after the ECO"
  }

  # Stop where a cell was added, moved, resized or removed: the base
  # layers stay as they are.
  set cells_after [eco_cells]
  set changed {}
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
      lappend changed $name
    }
  }
  foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "the ECO changed [llength $changed] cells, such as [lrange $changed 0 4]"
  }

  # the nets whose wires differ from the base's
  set wiring_after [eco_wiring]
  set rerouted {}
  dict for {name wires} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $wires} {
      lappend rerouted $name
    }
  }
  set touched_names [lsort [dict keys $::eco_all_touched]]
  set beyond [lsort [lmap name $rerouted { expr {$name in $touched_names ? [continue] : $name} }]]

  # Write the database, DEF and netlist before extraction, which drops the
  # router's patches.
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v

  eco_extract final $build/final.def $build/final.spef

  # the cells, nets and clock leaves of the ECO for the record and the timing
  set lines [concat $report $padding $chains $spares]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend lines "nets with changed pins: [llength $touched_names], wire length after the ECO"
  foreach name $touched_names {
    set wires [dict get $wiring_after $name]
    lappend lines [format "  %-40s %8.2f um" $name [expr {$wires eq "none" ? 0.0 : double([lindex $wires 0]) / $dbu}]]
  }
  lappend lines "nets rerouted: [llength $rerouted], of them [llength $beyond] whose pins did not change, moved by the detailed route to make way"
  foreach name $beyond {
    lappend lines "  $name"
  }
  lappend lines "detailed route rounds $rounds, router violations $violations, unrouted nets $unrouted"
  write_report 12_metal_eco.txt $lines
  set cells {}
  foreach entry [eco_data_pins] {
    lassign $entry name pin
    lappend cells [expr {$pin eq "D" ? [list register $name] : [list pin $name $pin]}]
  }
  foreach name [array names ::eco_leaves] {
    lappend cells [list leaf $name]
  }
  write_report 12_metal_eco_cells.txt $cells

  # the nets whose pins changed and the others that the router moved, for the timing
  set nets [list "kind\tnet"]
  foreach name $touched_names {
    lappend nets "changed\t$name"
  }
  foreach name $beyond {
    lappend nets "moved\t$name"
  }
  write_report 12_metal_eco_nets.tsv $nets

  # the spare flop of each new register, for the equivalence check
  set flops {}
  foreach register $::eco_registers {
    lassign $register id name
    lappend flops "[[dict get $::eco_spare $id] getName]\t$name"
  }
  write_report 12_metal_eco_registers.tsv $flops
}
