# Timing of a finished layout in one mode

source flow/common/stage.tcl
set ::clock_tree_built 1
read_kit {SS FF}
foreach corner {ss ff} {
  set name ECO_TIMING_MACRO_LIBS_[string toupper $corner]
  if {[info exists ::env($name)]} {
    foreach lib $::env($name) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(ECO_TIMING_DB)

# the mode's constraints as sign-off reads them, with extracted parasitics
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(ECO_TIMING_SPEF)
read_spef -corner ff $::env(ECO_TIMING_SPEF)
if {[info exists ::env(FLOW_ROUTER_TIMING)] && $::env(FLOW_ROUTER_TIMING) ne ""} {
  time_as_signoff
}

set mode $::env(ECO_TIMING_MODE)
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]
set lines [list [format "%s setup_ss_ps %.1f setup_tns_ss_ps %.1f hold_ff_ps %.1f hold_tns_ff_ps %.1f" \
  $mode $setup $setup_total $hold $hold_total]]

# the timing object of an odb instance pin or port, with brackets escaped
proc eco_timing_pin {name} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}

# setup and hold slack of a pin or port, inf where nothing is timed through it
proc eco_timing_slacks {object} {
  if {[llength $object] == 0} {
    return {}
  }
  list [get_property $object slack_max] [get_property $object slack_min]
}

# The worst ends of each side, each with its slack. The ECO's run also
# times the ends that were worst on the base.
set worst {}
foreach {side scene kind} {max ss setup min ff hold} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end]} {
      continue
    }
    dict set ends $end [get_property $path slack]
  }
  set count 0
  foreach {end slack} [lsort -stride 2 -index 1 -real $ends] {
    if {[incr count] > 10} {
      break
    }
    lappend lines [format "%s worst %s %s %.1f" $mode $kind $end $slack]
  }
}
if {[info exists ::env(ECO_TIMING_WATCH)] && $::env(ECO_TIMING_WATCH) ne ""} {
  set report [open $::env(ECO_TIMING_WATCH)]
  foreach line [split [read $report] "\n"] {
    if {[lindex $line 1] ne "worst"} {
      continue
    }
    lassign $line - - kind end
    set slacks [eco_timing_slacks [eco_timing_pin $end]]
    if {[llength $slacks] == 0} {
      error "the base's worst $kind end $end is not in $::env(ECO_TIMING_DB)"
    }
    set slack [lindex $slacks [expr {$kind eq "setup" ? 0 : 1}]]
    lappend lines [format "%s watch %s %s %.1f" $mode $kind $end $slack]
  }
  close $report
}

# Time the registers and pins that the ECO rewires, and the clock arrival
# at each sink of the clock leaves that it loads.
set names {}
if {[info exists ::env(ECO_TIMING_CELLS)] && [file exists $::env(ECO_TIMING_CELLS)]} {
  set list [open $::env(ECO_TIMING_CELLS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
}
foreach name $names {
  lassign $name kind object pin_name
  if {$kind eq "register"} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $object]]
    if {[llength $cell] == 0} {
      continue
    }
    set data [get_pins -of_objects $cell -filter "name == D"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend lines [format "%s register %s D setup_ss_ps %.1f hold_ff_ps %.1f" $mode $object \
      [get_property $data slack_max] [get_property $data slack_min]]
    foreach {side scene} {max ss min ff} {
      set path [find_timing_paths -from $output -path_delay $side -scenes $scene]
      if {[llength $path]} {
        lappend lines [format "%s register %s QN worst %s slack at %s %.1f ps" $mode $object \
          [expr {$side eq "max" ? "setup" : "hold"}] $scene [get_property [lindex $path 0] slack]]
      }
    }
  } elseif {$kind eq "pin"} {
    set slacks [eco_timing_slacks [eco_timing_pin $object/$pin_name]]
    if {[llength $slacks]} {
      lappend lines [format "%s pin %s/%s setup_ss_ps %.1f hold_ff_ps %.1f" $mode $object $pin_name {*}$slacks]
    }
  } elseif {$kind eq "leaf"} {
    set net [[ord::get_db_block] findNet $object]
    if {$net eq "NULL"} {
      continue
    }
    set late {}
    set early {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    set count [llength $late]
    lappend lines [format "%s leaf %s sinks %d clock_ss_ps %.1f to %.1f clock_ff_ps %.1f to %.1f" $mode $object $count \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
}

# The worst slack through each net that the ECO changed or the router
# moved, read at the net's driver, which every path through the net
# passes. A net that the database lacks (a new one, on the base) is left
# out.
if {[info exists ::env(ECO_TIMING_NETS)] && $::env(ECO_TIMING_NETS) ne ""} {
  set table [open $::env(ECO_TIMING_NETS)]
  set rows [lrange [split [string trim [read $table]] "\n"] 1 end]
  close $table
  set block [ord::get_db_block]
  foreach row $rows {
    lassign [split $row "\t"] kind name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [eco_timing_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [eco_timing_pin [$bterm getName]]
      }
    }
    set slacks [eco_timing_slacks $driver]
    if {[llength $slacks] == 0} {
      set slacks {inf inf}
    }
    lappend lines [format "%s net %s %s setup_ss_ps %.1f hold_ff_ps %.1f" $mode $kind $name {*}$slacks]
  }
}

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5

set report [open $::env(ECO_TIMING_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
