# Timing views against the routed layouts

source checks/hierarchy.tcl

# Both sides come from the same timer, so a view that is up to date matches
# its layout to the rounding of the Liberty file in its checks, and to the
# interpolation of its load tables (under 1 ps) at its outputs. The
# tolerance is a quarter of the 8 ps hold uncertainty, well below the error
# of a view written from an earlier layout or at another corner.
set tolerance 2.0

set out [setting INTEGRATION_OUT]
set arcs_folder $out/arcs
file mkdir $arcs_folder

# a level's setting, such as VIEWS_TILE_SPEF
proc level_setting {level name {default ""}} {
  setting VIEWS_[string toupper $level]_$name $default
}

# a level's setting that lists files, empty where it is unset
proc level_files {level name} {
  set key VIEWS_[string toupper $level]_$name
  expr {[info exists ::env($key)] ? $::env($key) : {}}
}

# ports without the named ones
proc ports_except {ports names} {
  lmap port $ports { if {[get_full_name $port] in $names} continue; set port }
}

# rows by the size of their last field, largest first
proc by_size {rows} {
  lsort -command {apply {{a b} {
    set a [expr {abs([lindex $a end])}]
    set b [expr {abs([lindex $b end])}]
    expr {$a > $b ? -1 : $a < $b ? 1 : 0}
  }}} $rows
}

proc file_time {file} {
  clock format [file mtime $file] -format {%Y-%m-%d %H:%M}
}

# Read the kit's cells of every flavour at a corner, and the macros' views.
proc read_kit_cells {corner lefs libs} {
  set platform [setting PLATFORM_DIR]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
  foreach flavour {LVT RVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  set_thread_count [setting INTEGRATION_THREADS 4]
}

# ---------------------------------------------------------------------------
# arcs at the ports

# The arcs of every port as lines "PORT KIND EDGE PS". Every input is
# launched at 0 ps on the clock port's rising edge, and every output is
# captured there, so each arc counts from the clock port as a view's does:
# setup and hold as the data's delay to the register against the clock's,
# late and early as the delay from the clock port to the output.
proc port_arcs {clock_ports period} {
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set setup [check_arc [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] setup $period]
        set hold [check_arc [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] hold $period]
        if {$setup ne ""} {
          lappend lines [list $name setup $edge $setup]
        }
        if {$hold ne ""} {
          lappend lines [list $name hold $edge $hold]
        }
      } elseif {$direction eq "output"} {
        set late [output_arc [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] max]
        set early [output_arc [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] min]
        if {$late ne ""} {
          lappend lines [list $name late $edge $late]
        }
        if {$early ne ""} {
          lappend lines [list $name early $edge $early]
        }
      }
    }
  }
  return $lines
}

# The largest setup or hold demand of an input over its path ends, one an
# end group: the data's arrival and the register's margin against the
# capturing clock's arrival. A register on the divided clock captures two
# periods after the launch, but a view knows only the clock port, so its
# setup counts from the next edge of the port, one period earlier.
proc check_arc {ends role period} {
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set data [sta::time_sta_ui [$end data_arrival_time]]
    set margin [sta::time_sta_ui [$end margin]]
    set capture [sta::time_sta_ui [$end target_clk_arrival]]
    set arc [expr {$role eq "setup" ? $data + $margin - ($capture - $period) : $margin + $capture - $data}]
    if {$worst eq "" || $arc > $worst} {
      set worst $arc
    }
  }
  return $worst
}

# the latest or earliest arrival at an output over its path ends
proc output_arc {ends side} {
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

# the clock's delay from the clock port to an output that forwards it
proc clock_output_arcs {port} {
  set lines {}
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [get_property $port arrival_max_$edge]
    set early [get_property $port arrival_min_$edge]
    foreach {kind value} [list late $late early $early] {
      if {[string is double -strict $value] && abs($value) < 1e20} {
        lappend lines [list $name $kind $edge $value]
      }
    }
  }
  return $lines
}

proc write_arcs {file header lines} {
  set channel [open $file w]
  puts $channel [join $header \n]
  foreach line $lines {
    lassign $line port kind edge value
    puts $channel [format "%s\t%s\t%s\t%.3f" $port $kind $edge $value]
  }
  close $channel
}

# read an arcs file into a dictionary by "PORT KIND EDGE"
proc read_arcs {file} {
  set arcs {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength [split $line \t]] == 4} {
      lassign [split $line \t] port kind edge value
      dict set arcs [list $port $kind $edge] $value
    }
  }
  close $channel
  return $arcs
}

# ---------------------------------------------------------------------------
# layout session

# Time the routed netlist with its parasitics and the view's constraints,
# with the scan pins free and the tree built as when the view was written.
# The port delays then give way to plain delays on the clock port.
proc layout_session {level corner file} {
  set netlist [level_setting $level NETLIST]
  set parasitics [level_setting $level SPEF]
  read_kit_cells $corner [level_files $level MACRO_LEFS] [level_files $level MACRO_LIBS_$corner]
  read_verilog $netlist
  link_design [level_setting $level CELL]
  set ::scan_free 1
  set ::clock_tree_built 1
  read_sdc [level_setting $level SDC]
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  note "$level $corner layout: [file tail $netlist] and [file tail $parasitics] of [file_time $parasitics]"

  # clocks that enter or leave at ports
  set clock_inputs {}
  set clock_outputs {}
  set reference {}
  set header {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[get_ports -quiet $name] eq ""} {
        continue
      }
      if {[get_property [get_ports $name] direction] eq "input"} {
        lappend clock_inputs $name
        lappend reference $clock
        lappend header "# clock $name [get_property $clock period]"
      } else {
        lappend clock_outputs $name
      }
    }
  }
  if {![llength $clock_inputs]} {
    error "no clock enters $level at a port"
  }

  # launch and capture at the clock port
  set clock [lindex $reference 0]
  set_input_delay 0 -clock $clock [ports_except [all_inputs] $clock_inputs]
  set_output_delay 0 -clock $clock [ports_except [all_outputs] $clock_outputs]

  set lines [port_arcs $clock_inputs [get_property $clock period]]
  foreach port $clock_outputs {
    lappend header "# forwarded $port"
    lappend lines {*}[clock_output_arcs [get_ports $port]]
  }
  write_arcs $file $header $lines
  check [expr {[llength $lines] > 0}] "$level $corner layout: [llength $lines] arcs at [llength [get_ports *]] ports"
}

# ---------------------------------------------------------------------------
# view session

# Instantiate the view's cell in a netlist of its own, with a port for each
# of its pins, and time it with plain port delays on the same clocks and the
# constraints' output loads. The clock must be propagated: an ideal clock
# reaches the cell's clock pin early by the cell's own tree delay, which
# shifts every arc by it.
proc view_session {level corner file layout_file} {
  set lib [level_setting $level LIB_$corner]
  set cell [level_setting $level CELL]
  read_kit_cells $corner [level_setting $level LEF] $lib
  note "$level $corner view: [file tail $lib] of [file_time $lib]"

  # pins of the cell, as scalars and buses
  set lib_cell [get_lib_cells -quiet */$cell]
  if {$lib_cell eq ""} {
    error "[file tail $lib] holds no cell $cell"
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set directions $bus $direction
      dict lappend widths $bus $bit
    } else {
      dict set directions $name $direction
    }
  }

  # write and link the netlist around the cell
  set wrapper ${cell}_view
  set netlist [file dirname $file]/$wrapper.v
  set channel [open $netlist w]
  puts $channel "module $wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    if {[dict exists $widths $name]} {
      set bits [dict get $widths $name]
      puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      puts $channel "  $direction $name;"
    }
  }
  puts $channel "  $cell u_view ([join [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design $wrapper

  # the layout's clocks at the ports
  set clock_inputs {}
  set forwarded {}
  set channel [open $layout_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^# clock (\S+) (\S+)$} $line -> port period]} {
      create_clock -name $port -period $period [get_ports $port]
      lappend clock_inputs $port
    } elseif {[regexp {^# forwarded (\S+)$} $line -> port]} {
      lappend forwarded $port
    }
  }
  close $channel

  # The view's delay arcs leave out the derates for on-chip variation, which
  # the integration applies to them as to any cell, and its checks hold them.
  # The view is therefore timed with the constraints' derates for all cells.
  set channel [open [level_setting $level SDC]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_load\s} $line] || [regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
      eval $line
    }
  }
  close $channel

  # launch and capture at the clock port
  if {![llength $clock_inputs]} {
    error "the layout's arcs name no clock port"
  }
  set clock [get_clocks [lindex $clock_inputs 0]]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock $clock [ports_except [all_inputs] $clock_inputs]
  set_output_delay 0 -clock $clock [ports_except [all_outputs] $forwarded]

  set lines [port_arcs $clock_inputs [get_property $clock period]]
  foreach port $forwarded {
    lappend lines {*}[clock_output_arcs [get_ports $port]]
  }
  write_arcs $file {} $lines
  check [expr {[llength $lines] > 0}] "$level $corner view: [llength $lines] arcs at [llength [get_ports *]] ports"
}

# ---------------------------------------------------------------------------
# comparison

# Compare the arcs of a level at a corner, and return the rows of the
# differences: level corner port kind edge layout view difference.
proc compare_arcs {level corner} {
  set layout [read_arcs $::arcs_folder/${level}_${corner}_layout.tsv]
  set view [read_arcs $::arcs_folder/${level}_${corner}_view.tsv]
  set rows {}
  set missing {}
  set extra {}
  dict for {key value} $layout {
    if {![dict exists $view $key]} {
      lappend missing $key
      continue
    }
    set difference [expr {[dict get $view $key] - $value}]
    lappend rows [list $level $corner {*}$key $value [dict get $view $key] $difference]
  }
  dict for {key value} $view {
    if {![dict exists $layout $key]} {
      lappend extra $key
    }
  }

  # A view arc that the layout leaves untimed comes from an exception that
  # the view cannot hold, and only tightens the integration. An arc of the
  # layout that the view lacks would leave a path untimed there.
  check [expr {[llength $missing] == 0}] \
    "$level $corner: the view has every arc that the layout times[if {[llength $missing]} { format ", but lacks %d, such as %s" [llength $missing] [join [lindex $missing 0]] }]"
  if {[llength $extra]} {
    note "$level $corner: the view has [llength $extra] arcs that the layout leaves untimed by an exception, such as [join [lindex $extra 0]]"
  }

  set over [lmap row $rows { if {abs([lindex $row end]) <= $::tolerance} continue; set row }]
  set sorted [by_size $rows]
  if {[llength $sorted]} {
    lassign [lindex $sorted 0] - - port kind edge - - largest
    set text [format "%s %s: %d arcs compared, largest difference %+.2f ps (%s %s of %s), %d over the tolerance of %.1f ps" \
      $level $corner [llength $rows] $largest $kind $edge $port [llength $over] $::tolerance]
  } else {
    set text "$level $corner: no arc to compare"
  }
  check [expr {[llength $rows] > 0 && [llength $over] == 0}] $text
  return $sorted
}

# ---------------------------------------------------------------------------
# sessions

switch -- [setting INTEGRATION_SESSION driver] {
  driver {
    run_checks "views check" {
      set pairs [split [setting VIEWS_SESSIONS "tile SS,tile FF,top SS,top FF"] ,]
      foreach pair $pairs {
        lassign $pair level corner
        foreach file [list [level_setting $level NETLIST] [level_setting $level SPEF] [level_setting $level LIB_$corner]] {
          if {![file exists $file]} {
            error "$level $corner: no file $file"
          }
        }
        if {[file mtime [level_setting $level LIB_$corner]] < [file mtime [level_setting $level SPEF]]} {
          note "$level $corner: the view is older than the layout's parasitics"
        }
        file delete $arcs_folder/${level}_${corner}_layout.tsv $arcs_folder/${level}_${corner}_view.tsv
        run_sessions [info script] [list "$level $corner layout" "$level $corner view"]
      }

      # differences of every level and corner, worst first
      set all {}
      set summary {}
      foreach pair $pairs {
        lassign $pair level corner
        foreach side {layout view} {
          if {![file exists $arcs_folder/${level}_${corner}_$side.tsv]} {
            error "$level $corner: the $side session wrote no arcs"
          }
        }
        set before $::checks_failed
        set rows [compare_arcs {*}$pair]
        lappend all {*}$rows
        lappend summary [list $level $corner [llength $rows] [lindex $rows 0] [expr {$::checks_failed == $before}]]
      }
      set all [by_size $all]

      set report [open $out/views_check.txt w]
      puts $report "Timing views against the routed layouts, in ps"
      puts $report "An arc counts from the clock port. Difference is view minus layout, tolerance $tolerance ps.\n"
      foreach pair $pairs {
        lassign $pair level corner
        puts $report "$level $corner: view [level_setting $level LIB_$corner] of [file_time [level_setting $level LIB_$corner]]"
        puts $report "  against [level_setting $level NETLIST] and [level_setting $level SPEF] of [file_time [level_setting $level SPEF]]"
      }
      puts $report ""
      puts $report [format "%-6s %-6s %6s %10s  %s" level corner arcs largest result]
      foreach row $summary {
        lassign $row level corner count worst passed
        puts $report [format "%-6s %-6s %6d %+10.2f  %s" $level $corner $count [lindex $worst end] [expr {$passed ? "PASS" : "FAIL"}]]
      }
      puts $report "\nLargest differences, worst first\n"
      puts $report [format "%-6s %-6s %-28s %-6s %-5s %9s %9s %9s" level corner port arc edge layout view difference]
      foreach row [lrange $all 0 39] {
        puts $report [format "%-6s %-6s %-28s %-6s %-5s %9.2f %9.2f %+9.2f" {*}$row]
      }
      close $report

      set table [open $out/views_check.tsv w]
      puts $table [join {level corner port arc edge layout_ps view_ps difference_ps} \t]
      foreach row $all {
        puts $table [join $row \t]
      }
      close $table
      note "report in $out/views_check.txt, every arc in $out/views_check.tsv"
    }
  }
  default {
    lassign [session] level corner side
    run_checks "views check [session]" {
      set start [clock milliseconds]
      set file $arcs_folder/${level}_${corner}_$side.tsv
      if {$side eq "layout"} {
        layout_session $level $corner $file
      } else {
        view_session $level $corner $file $arcs_folder/${level}_${corner}_layout.tsv
      }
      note [format "%s %s %s session took %.0f s" $level $corner $side [expr {([clock milliseconds] - $start) / 1000.0}]]
    }
  }
}
