# Spare cell clusters

# Cells of each cluster, by name within the cluster. A fix of the control
# logic near a register mostly needs an inversion, a gate of two or three
# inputs, a parity bit, a buffer for a longer wire and a flop.
set ::spare_cells {
  inv_small  INVx1_ASAP7_75t_L
  inv_large  INVx3_ASAP7_75t_L
  buf_small  BUFx2_ASAP7_75t_L
  buf_large  BUFx4_ASAP7_75t_L
  nand2_a    NAND2x1_ASAP7_75t_L
  nand2_b    NAND2x1_ASAP7_75t_L
  nor2_a     NOR2x1_ASAP7_75t_L
  nor2_b     NOR2x1_ASAP7_75t_L
  aoi21      AOI21x1_ASAP7_75t_L
  oai21      OAI21x1_ASAP7_75t_L
  xor2       XOR2x1_ASAP7_75t_L
  xnor2      XNOR2x1_ASAP7_75t_L
  flop       SDFHx1_ASAP7_75t_L
}

# a spare cell or the tie cell of a cluster
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# the middle of an instance's box in database units
proc spare_box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put one cluster of spare cells at each cell of a grid over the core that
# holds a register. A cluster stands at its grid cell's middle, or at the
# register nearest to it where the middle lies on a macro. Every input of
# a cluster's cells, the flop's clock too, is tied low by the cluster's own
# tie cell, and the outputs stay open. The cells are kept from repair and
# the tie net from buffering. Returns the number of clusters.
proc insert_spare_clusters {pitch_x pitch_y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # grid of about the given pitch over the core
  set columns [expr {int(ceil([$core dx] / ($pitch_x * $dbu)))}]
  set rows [expr {int(ceil([$core dy] / ($pitch_y * $dbu)))}]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]

  # macros, with a margin for the halo
  set margin [expr {2 * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # registers by grid cell
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [spare_box_centre [$inst getBBox]] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
    dict lappend cells [list $row $column] [list $x $y]
  }

  # the place of each cluster
  set places {}
  foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $cells]]] {
    lassign $key row column
    set x [expr {int([$core xMin] + ($column + 0.5) * $width)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $height)}]
    set blocked 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      set best 1e18
      foreach register [dict get $cells $key] {
        lassign $register rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
          set best $distance
          set place [list $rx $ry]
        }
      }
      lassign $place x y
    }
    lappend places [list $x $y]
  }

  # cells of each cluster, in two rows about its place
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set row_height [[$db findMaster INVx1_ASAP7_75t_L] getHeight]
  set index 0
  foreach place $places {
    lassign $place x y
    set prefix [format spare_%03d $index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind name} $::spare_cells {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no spare master $name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      lappend members $inst
    }
    set total 0
    foreach inst $members {
      incr total [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $total / 4}]
    set offset 0
    set line 0
    foreach inst $members {
      if {$line == 0 && $offset >= $total / 2} {
        set line 1
        set offset 0
      }
      $inst setLocation [expr {$left + $offset}] [expr {$y - $row_height + $line * $row_height}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr offset [[$inst getMaster] getWidth]
    }
    $low setDoNotTouch 1
    incr index
  }
  global_connect
  puts "inserted $index spare clusters on a grid of $columns by $rows cells"
  return $index
}

# Put the idle tie cell of each metal revision bit beside the one that
# drives the bit, and keep both from repair.
proc pair_revision_ties {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  dict for {bit pair} $pairs {
    if {[dict size $pair] != 2} {
      error "revision bit $bit has only the tie cell [dict keys $pair]"
    }
    set high [dict get $pair high]
    set low [dict get $pair low]
    set net [[$high findITerm H] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lassign [list $high $low] driver idle
    } else {
      lassign [list $low $high] driver idle
    }
    lassign [$driver getLocation] x y
    $idle setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $idle setPlacementStatus PLACED
    foreach inst [list $driver $idle] {
      $inst setDoNotTouch 1
    }
  }
  puts "paired the tie cells of [dict size $pairs] revision bits"
  return [dict size $pairs]
}
