# Register anchors of the top

# the input port that a flop samples through buffers at most, or an empty string
proc sampled_port {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# a region that keeps its members inside a box in microns
proc anchor_region {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

# add an instance to the members of an anchor
proc add_member {anchors key inst} {
  set members {}
  if {[dict exists $anchors $key members]} {
    set members [dict get $anchors $key members]
  }
  lappend members $inst
  dict set anchors $key members $members
  return $anchors
}

# the smallest box that holds two boxes
proc box_union {one other} {
  lassign $one x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
}

# whether two boxes overlap
proc boxes_overlap {one other} {
  lassign $one x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

# Anchor every register that samples an input port within reach of its pin,
# so that the placer cannot pull it along the pipeline behind it toward the
# far end, as it did with the event port's registers. Ports of one edge
# share a region: the spine for west and north pins, the south strip for
# pins under the tiles. Return a dictionary of region boxes and members.
proc anchor_port_registers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x1 [expr {[$core xMin] / double($dbu)}]
  set core_y1 [expr {[$core yMin] / double($dbu)}]
  set core_x2 [expr {[$core xMax] / double($dbu)}]
  set core_y2 [expr {[$core yMax] / double($dbu)}]
  set tile [lindex [instances_of drx_tile] 0]
  set tile_top [expr {[[$tile getBBox] yMax] / double($dbu)}]
  set tile_bottom [expr {[[$tile getBBox] yMin] / double($dbu)}]

  set anchors {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [sampled_port $inst]
    if {$port eq ""} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $tile_bottom} {
      set key port_south
      set box [list [expr {max($core_x1, $x - $reach)}] $core_y1 [expr {min($core_x2, $x + $reach)}] $tile_bottom]
    } else {
      set key [expr {$x <= $core_x1 ? "port_west" : "port_north"}]
      set low [expr {min(max($y - $reach, $tile_top), $core_y2 - 2 * $reach)}]
      set box [list [expr {max($core_x1, $x - $reach)}] $low [expr {min($core_x2, $x + $reach)}] [expr {$low + 2 * $reach}]]
    }
    if {[dict exists $anchors $key]} {
      set box [box_union [dict get $anchors $key box] $box]
    }
    dict set anchors $key box $box
    set anchors [add_member $anchors $key $inst]
  }
  return $anchors
}

# Anchor the cells of units, each given as a key, a box in microns and
# patterns of instance names, leaving out cells that are anchored already.
# A unit whose box overlaps an anchor joins that anchor, whose box grows.
proc anchor_units {anchors units} {
  set block [ord::get_db_block]
  set taken {}
  dict for {key anchor} $anchors {
    foreach inst [dict get $anchor members] {
      dict set taken [$inst getName] 1
    }
  }
  foreach unit $units {
    lassign $unit key box patterns
    foreach other [dict keys $anchors] {
      if {[boxes_overlap $box [dict get $anchors $other box]]} {
        set box [box_union $box [dict get $anchors $other box]]
        set members [dict get $anchors $other members]
        set anchors [dict remove $anchors $other]
        set key "${other}_$key"
        dict set anchors $key members $members
      }
    }
    dict set anchors $key box $box
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] || [dict exists $taken $name]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set anchors [add_member $anchors $key $inst]
          dict set taken $name 1
          break
        }
      }
    }
  }
  return $anchors
}

# make a region for each anchor and report them
proc make_anchor_regions {anchors} {
  set lines {}
  dict for {key anchor} $anchors {
    set box [dict get $anchor box]
    set group [anchor_region anchor_$key {*}$box]
    set members [expr {[dict exists $anchor members] ? [dict get $anchor members] : {}}]
    foreach inst $members {
      $group addInst $inst
    }
    lassign $box x1 y1 x2 y2
    lappend lines [format "%-28s %5d cells  x %8.2f to %8.2f  y %7.2f to %7.2f" $key \
      [llength $members] $x1 $x2 $y1 $y2]
  }
  puts "anchored cells in [dict size $anchors] regions"
  return $lines
}

# Release the anchors once the cells are placed, so that repair buffers and
# legalizing are free to use the rows that the regions held.
proc release_anchors {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    if {[string match anchor_* [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
      incr count
    }
  }
  puts "released $count anchor regions"
}
