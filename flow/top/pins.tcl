# Top pin sides

# the tile pin that a port's net reaches, or an empty string
proc tile_pin_of_port {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster drx_tile]} {
      return $iterm
    }
  }
  return ""
}

# Put each port that goes straight to a tile on the south edge, right under
# the tile pin it feeds: every lane's converter pins and each tile's chains.
# Return the ports that reach no tile.
proc place_tile_ports {patterns} {
  set placed 0
  set left {}
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    set iterm [tile_pin_of_port $name]
    if {$iterm eq ""} {
      lappend left $name
      continue
    }
    lassign [iterm_centre $iterm] x y
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    incr placed
  }
  puts "placed $placed ports under their tile pins"
  return $left
}

# spread ports over a stretch of the north edge in the order given
proc spread_north {names low high die_height} {
  set step [expr {($high - $low) / [llength $names]}]
  set x [expr {$low + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# The nearest M5 track to x on the north edge that lies at least two tracks
# from every other pin already there.
proc free_north_track {x own} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[$block getDieArea] yMax]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $own} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == $top} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set pitch 0.048
  set base [expr {$pitch * round($x / $pitch)}]
  for {set step 0} {$step < 10000} {incr step} {
    foreach candidate [list [expr {$base + $step * $pitch}] [expr {$base - $step * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($candidate - $other) < 2 * $pitch - 0.001} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free track on the north edge near $x"
}

# place the top's ports on their sides
proc place_top_pins {die_width die_height first_top_chain chains} {
  set centre [expr {$die_width / 2}]

  # converter and tile chains under their tiles, and the converter ports of
  # lanes that a tile of one lane lacks anywhere on the south edge
  place_tile_ports {scan_in[*] scan_out[*]}
  set unused [place_tile_ports {adc_data[*] adc_frame[*]}]
  if {[llength $unused]} {
    set_io_pin_constraint -pin_names $unused -region bottom:*
  }

  # clock and core reset at the centre of the north edge, where the tree starts
  place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.96}] $die_height] -force_to_die_boundary

  # The top's own chains get one strip of the north edge each, west to
  # east. Stitching moves each pair over the flops of its chain.
  set names {}
  for {set chain $first_top_chain} {$chain < $first_top_chain + $chains} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  spread_north $names 2.0 [expr {$die_width - 2.0}] $die_height

  # output stream at the centre of the north edge, beside the clock
  set stream [lmap port [get_ports {out_valid out_data[*] out_ready}] { get_name $port }]
  set_io_pin_constraint -pin_names $stream -region [format "top:%.3f-%.3f" [expr {$centre - 25}] [expr {$centre + 25}]]

  # scan enable and test mode at the middle of the south edge, among the tiles' chains
  set_io_pin_constraint -pin_names {scan_en test_mode} -region [format "bottom:%.3f-%.3f" [expr {$centre - 10}] [expr {$centre + 10}]]

  # sequence events, AXI4-Lite, its reset and forwarded clock on the west edge
  set west [lmap port [get_ports {seq_* axi_* arst_n aclk_out}] { get_name $port }]
  set_io_pin_constraint -pin_names $west -region left:*

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}
