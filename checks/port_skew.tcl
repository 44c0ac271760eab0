# Clock arrival at the port registers

source checks/hierarchy.tcl

set limit 30.0

# interfaces by the pattern of their ports
set interfaces {
  converter adc_*
  sequence seq_*
  axi axi_*
  stream out_*
}

# the clock arrival at a pin in ps, midway between early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# The registers where the paths of a port end or start: the first after an
# input and the last before an output, without clock gates and macros.
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set pins [lmap end $ends { get_property $end endpoint }]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
    set pins [lmap end $ends { get_property $end startpoint }]
  }
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master eq "fakeram_256x64"} {
      continue
    }
    dict set registers [get_full_name $cell] 1
  }
  dict keys $registers
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {[catch {read_sources} sources]} {
  check 0 "no sources to check: $sources"
  close_checks
}
set out [setting INTEGRATION_OUT]

switch -- [setting INTEGRATION_SESSION driver] {
  driver {
    run_checks "port skew" {
      describe_sources $sources
      run_sessions [info script] [split [setting INTEGRATION_SESSIONS "SS,FF"] ,]
    }
  }
  default {
    run_checks "port skew [session]" {
      set corner [session]
      open_flat $sources $corner func
      set report [open $out/port_skew_$corner.txt w]
      puts $report "Clock arrival at the port registers of drx_top with its tiles, func mode at $corner, in ps"
      puts $report "top from [dict get $sources top_from]\n"

      # insertion delay of each clock, over both levels and apart
      set clock_of {}
      foreach clock {clk aclk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
          set name [get_full_name $pin]
          set master [get_property [get_cells -of_objects $pin] ref_name]
          if {[string match ICG* $master] || $master eq "fakeram_256x64"} {
            continue
          }
          set arrival [clock_arrival $pin]
          dict set clock_of $name $clock
          if {$arrival ne ""} {
            dict lappend arrivals [expr {[string match g_tile_* $name] ? "tiles" : "top"}] $arrival
          }
        }
        set all [concat {*}[dict values $arrivals]]
        set text [format "%s %s insertion delay %.1f ps over %d registers" $corner $clock [mean $all] [llength $all]]
        foreach level {top tiles} {
          if {[dict exists $arrivals $level]} {
            set values [dict get $arrivals $level]
            append text [format ", %s %.1f (%.1f to %.1f)" $level [mean $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
          }
        }
        puts "  $text"
        puts $report $text
        set clock_mean($clock) [mean $all]
      }

      # each interface's port registers against their mean
      foreach {interface pattern} $::interfaces {
        set registers {}
        foreach port [get_ports $pattern] {
          foreach register [port_registers $port] {
            dict set registers $register 1
          }
        }
        set arrivals {}
        set clocks {}
        foreach register [dict keys $registers] {
          set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $register]/CLK]
          set arrival [expr {$pin eq "" ? "" : [clock_arrival $pin]}]
          if {$arrival eq ""} {
            continue
          }
          dict set arrivals $register $arrival
          if {[dict exists $clock_of $register/CLK]} {
            dict set clocks [dict get $clock_of $register/CLK] 1
          }
        }
        if {![dict size $arrivals]} {
          check 0 "$corner $interface: no port register found for $pattern"
          continue
        }
        set values [dict values $arrivals]
        set centre [mean $values]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        set off [expr {max($latest - $centre, $centre - $earliest)}]
        set clock [join [dict keys $clocks] /]
        set text [format "%s %s (%s): %d port registers on %s at %.1f ps mean, %.1f to %.1f, at most %.1f ps from their mean (limit %.0f), %+.1f ps from the clock's mean" \
          $corner $interface $pattern [dict size $arrivals] $clock $centre $earliest $latest $off $::limit \
          [expr {$centre - $clock_mean([lindex [dict keys $clocks] 0])}]]
        check [expr {$off <= $::limit}] $text
        puts $report "\n$text"
        foreach {register arrival} [lsort -stride 2 -index 1 -real $arrivals] {
          puts $report [format "  %-80s %8.1f %+7.1f" [shown_name $register] $arrival [expr {$arrival - $centre}]]
        }
        set port_mean($interface) $centre
      }

      # how far aclk_out leads the AXI4-Lite port registers
      set forwarded [clock_arrival [get_ports aclk_out]]
      if {$forwarded eq "" || ![info exists port_mean(axi)]} {
        check 0 "$corner aclk_out: no arrival at the port or no AXI4-Lite port register"
      } else {
        set lead [expr {$port_mean(axi) - $forwarded}]
        set text [format "%s aclk_out leaves at %.1f ps and leads the AXI4-Lite port registers by %.1f ps" $corner $forwarded $lead]
        check [expr {$lead > 0}] $text
        puts $report "\n$text"
      }
      close $report
      puts "  $corner registers in $out/port_skew_$corner.txt"
    }
  }
}
