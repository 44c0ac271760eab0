# Flat design of both levels

# Every tile instance is read under a plain name (g_tile_3_u_tile for
# g_tile[3].u_tile), because the timer finds no instance with brackets in
# its name when it reads a file of parasitics for it. Reports give the
# netlist's names again.
set ::tile_count 16

proc plain_name {name} {
  regsub -all {g_tile\\?\[(\d+)\\?\]\\?\.u_tile} $name {g_tile_\1_u_tile}
}

proc shown_name {name} {
  regsub -all {g_tile_(\d+)_u_tile} [string map {\\ {}} $name] {g_tile[\1].u_tile}
}

proc tile_instances {} {
  set names {}
  for {set tile 0} {$tile < $::tile_count} {incr tile} {
    lappend names g_tile_${tile}_u_tile
  }
  return $names
}

# a setting from the environment, or the default where it is unset
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# ---------------------------------------------------------------------------
# checks and their count

set ::checks_passed 0
set ::checks_failed 0

proc check {passed text} {
  if {$passed} {
    incr ::checks_passed
    puts "PASS  $text"
  } else {
    incr ::checks_failed
    puts "FAIL  $text"
  }
  flush stdout
}

proc note {text} {
  puts "note: $text"
  flush stdout
}

proc close_checks {} {
  puts "$::checks_passed passed, $::checks_failed failed"
  flush stdout
  exit [expr {$::checks_failed > 0 ? 1 : 0}]
}

# Run a script's body, and fail the script where it stops on an error, so
# that a check that cannot run never passes.
proc run_checks {name body} {
  if {[catch {uplevel #0 $body} message]} {
    check 0 "$name could not run: [lindex [split $message \n] 0]"
  }
  close_checks
}

# ---------------------------------------------------------------------------
# sessions

# Run a script again for each session in a layout session of its own, and
# pass on the check lines and notes that it prints. A session that stops
# without a failed check of its own fails here.
proc run_sessions {script sessions {limit 1800}} {
  set logs [setting INTEGRATION_OUT]/logs
  file mkdir $logs
  set command [setting INTEGRATION_PNR]
  foreach session $sessions {
    set log $logs/[file rootname [file tail $script]]_[string map {" " _} $session].log
    puts "session $session, log in $log"
    flush stdout
    set ::env(INTEGRATION_SESSION) $session
    set status [catch {exec timeout $limit {*}$command $script >& $log}]
    unset ::env(INTEGRATION_SESSION)
    set failed 0
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(PASS|FAIL)  (.*)$} $line -> verdict text]} {
        check [expr {$verdict eq "PASS"}] $text
        if {$verdict eq "FAIL"} {
          set failed 1
        }
      } elseif {[regexp {^(note: |  )} $line]} {
        puts $line
      }
    }
    close $channel
    if {$status && !$failed} {
      check 0 "session $session stopped without a verdict, see $log"
    }
  }
}

# the session that this run serves, as a list
proc session {} {
  setting INTEGRATION_SESSION
}

# ---------------------------------------------------------------------------
# sources

# Read the table of sources that checks/sources.tcl wrote, one key and value
# a line.
proc read_sources {} {
  set file [setting INTEGRATION_SOURCES]
  if {![file exists $file]} {
    error "no table of sources at $file"
  }
  set sources {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s+(.*)$} $line -> key value]} {
      dict set sources $key $value
    }
  }
  close $channel
  foreach key {tile_netlist top_netlist tile_spef_SS tile_spef_FF top_spef_SS top_spef_FF} {
    if {![dict exists $sources $key] || ![file exists [dict get $sources $key]]} {
      error "the table of sources gives no readable $key"
    }
  }
  return $sources
}

# say where the levels come from and whether the top is estimated
proc describe_sources {sources} {
  note "tile from [dict get $sources tile_from]"
  note "top from [dict get $sources top_from]"
  if {[dict get $sources top_state] ne "routed"} {
    note "the top is not routed yet: its parasitics are estimated from [dict get $sources top_state], the tiles' are extracted"
  }
}

# ---------------------------------------------------------------------------
# flat design

# Read the kit's cells of every flavour and the SRAM at a corner. The tile's
# abstract is left out, so that its instances take the tile's netlist.
proc read_cells {corner} {
  set platform [setting PLATFORM_DIR]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  foreach flavour {LVT RVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }

  # the SRAM has a typical view only, which every corner takes
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  set_thread_count [setting INTEGRATION_THREADS 4]
}

# Link the top's netlist with every tile instance resolved to the tile's
# netlist, keeping the hierarchy for the tiles' parasitics.
proc link_flat {sources} {
  read_verilog [dict get $sources tile_netlist]
  read_verilog [dict get $sources top_netlist]
  link_design -hier drx_top
  set tiles [llength [[ord::get_db_block] getModInsts]]
  if {$tiles != $::tile_count} {
    error "the top links $tiles tiles to the tile's netlist, not $::tile_count"
  }
}

# Read the top's parasitics and each tile's for its instance, and return the
# drivers of loaded nets that no file annotates. A net that the mode holds
# constant needs none, and estimates leave such nets out.
proc read_flat_parasitics {sources corner} {
  read_spef [dict get $sources top_spef_$corner]
  foreach tile [tile_instances] {
    read_spef -path $tile [dict get $sources tile_spef_$corner]
  }
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  return $missing
}

# Read a mode's constraints, with the tree taken as built once the top has one.
proc read_mode {sources mode} {
  set ::clock_tree_built [dict get $sources top_tree]
  read_sdc [setting INTEGRATION_CONSTRAINTS constraints]/drx_top_$mode.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open the flat design at a corner and mode, and check that its links and
# parasitics are whole.
proc open_flat {sources corner mode} {
  read_cells $corner
  link_flat $sources
  check 1 "$mode $corner: the top links all $::tile_count tiles to the tile's netlist"
  read_mode $sources $mode
  set missing [read_flat_parasitics $sources $corner]
  check [expr {[llength $missing] == 0}] \
    "$mode $corner: parasitics annotate every loaded net[if {[llength $missing]} { format ", but not %d, such as %s" [llength $missing] [shown_name [lindex $missing 0]] }]"
}

# ---------------------------------------------------------------------------
# connectivity

# buffers and inverters by master name
proc repeater_of {master_name} {
  if {[regexp {^(BUF|HB)\w*_ASAP7_} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)\w*_ASAP7_} $master_name]} {
    return inverter
  }
  return ""
}

# registers, without clock gates and macros
proc is_register {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# The loads that an instance pin drives, followed through buffers and
# inverters to the next other cell or port: a list of {kind object parity},
# kind iterm or bterm, parity the count of inverters on the way.
proc end_loads {iterm} {
  set found {}
  set todo [list [$iterm getNet] 0]
  while {[llength $todo]} {
    set todo [lassign $todo net parity]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [list bterm $bterm $parity]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set kind [repeater_of [[$inst getMaster] getName]]
      if {$kind eq ""} {
        lappend found [list iterm $load $parity]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend todo [$output getNet] [expr {$parity + ($kind eq "inverter")}]
        }
      }
    }
  }
  return $found
}

# the output pins of an instance that drive a net
proc driving_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the load count of a register over all its outputs
proc register_loads {inst} {
  set count 0
  foreach pin [driving_pins $inst] {
    incr count [llength [end_loads $pin]]
  }
  return $count
}

# the sta pin of an instance's pin, by the instance's database name
proc sta_pin {inst_name pin_name} {
  get_pins -quiet [string map {\[ \\\[ \] \\\] * \\* ? \\?} [string map {\\ {}} $inst_name]]/$pin_name
}

# ---------------------------------------------------------------------------
# placement

# Write where every register and tile instance of a level's database stands,
# in microns: register lines "R name x y" at the centre, and tile lines
# "T name x y orientation width height" at the lower left corner.
proc write_places {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] eq "drx_tile"} {
      lassign [$inst getLocation] x y
      puts $channel [format "T %s %.3f %.3f %s %.3f %.3f" [plain_name [$inst getName]] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    } elseif {[is_register $master]} {
      puts $channel [format "R %s %.3f %.3f" [string map {\\ {}} [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $channel
}

# Read a places file into a dictionary: registers by name to {x y}, and
# tiles under the key "tile NAME" to {x y orientation width height}.
proc read_places {file} {
  set places {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      R { dict set places [lindex $words 1] [lrange $words 2 3] }
      T { dict set places "tile [lindex $words 1]" [lrange $words 2 6] }
    }
  }
  close $channel
  return $places
}

# a point of the tile's own outline in the top's coordinates
proc tile_to_top {tile point} {
  lassign $tile x0 y0 orientation width height
  lassign $point x y
  switch -- $orientation {
    R0 { set placed [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
    MX { set placed [list [expr {$x0 + $x}] [expr {$y0 + $height - $y}]] }
    MY { set placed [list [expr {$x0 + $width - $x}] [expr {$y0 + $y}]] }
    R180 { set placed [list [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}]] }
    default { error "tile orientation $orientation is not handled" }
  }
  lmap value $placed { format %.3f $value }
}
