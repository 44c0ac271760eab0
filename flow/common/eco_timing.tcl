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

# Time the registers that the ECO rewires, and the clock arrival at each
# sink of the clock leaves that it loads.
set names {}
if {[info exists ::env(ECO_TIMING_CELLS)] && [file exists $::env(ECO_TIMING_CELLS)]} {
  set list [open $::env(ECO_TIMING_CELLS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
}
foreach name $names {
  lassign $name kind object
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
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5

set report [open $::env(ECO_TIMING_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
