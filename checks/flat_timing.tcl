# Flat timing across the hierarchy

source checks/hierarchy.tcl

# the worst path of a search as "slack ps from START to END"
proc path_text {ends} {
  if {![llength $ends]} {
    return "no path"
  }
  set end [lindex $ends 0]
  format "%.1f ps from %s to %s" [get_property $end slack] \
    [shown_name [get_full_name [get_property $end startpoint]]] [shown_name [get_full_name [get_property $end endpoint]]]
}

# the worst paths of a side through some pins, as path ends
proc worst_through {pins side count} {
  find_timing_paths -through $pins -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack
}

# the data pins of the tile instances in one direction
proc tile_pins {direction {tile *}} {
  get_pins -quiet -filter "direction == $direction" g_tile_${tile}_u_tile/*
}

if {[catch {read_sources} sources]} {
  check 0 "no sources to check: $sources"
  close_checks
}

switch -- [setting INTEGRATION_SESSION driver] {
  driver {
    run_checks "flat timing" {
      describe_sources $sources
      note "port budgets count from the mean clock arrival over the registers of both levels"
      run_sessions [info script] [split [setting INTEGRATION_SESSIONS "func SS,func FF,shift SS,shift FF"] ,]
    }
  }
  default {
    run_checks "flat timing [session]" {
      lassign [session] mode corner
      open_flat $sources $corner $mode
      set name "$mode $corner"
      set report [setting INTEGRATION_OUT]/flat_timing_${mode}_$corner.txt
      set channel [open $report w]
      puts $channel "Flat timing of drx_top with its tiles, $mode mode at $corner"
      puts $channel "tile from [dict get $sources tile_from]"
      puts $channel "top from [dict get $sources top_from]\n"

      # slack over every path
      foreach {side kind} {max setup min hold} {
        set worst [sta::worst_slack -$side]
        set total [sta::total_negative_slack -$side]
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set failing [llength [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 10000 -endpoint_path_count 1]]
        set text [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints below 0, worst %s" \
          $name $kind $worst $total $failing [path_text $ends]]
        puts $channel $text
        check [expr {$worst >= 0}] $text
      }

      # the worst paths into and out of the tiles
      set inputs [tile_pins input]
      set outputs [tile_pins output]
      foreach {side kind} {max setup min hold} {
        foreach {pins way} [list $inputs "into the tiles" $outputs "out of the tiles"] {
          set ends [worst_through $pins $side 10]
          puts "  $name $kind $way: [path_text $ends]"
          puts $channel "\nWorst $kind paths $way"
          with_output_to_variable text {
            report_checks -through $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
              -sort_by_slack -fields {slew cap} -digits 1
          }
          puts $channel [shown_name $text]
        }
      }

      # each tile's worst slack at its boundary
      puts $channel "\nWorst slack at each tile's boundary in ps\n"
      puts $channel [format "%-18s %10s %10s %10s %10s" tile "setup in" "setup out" "hold in" "hold out"]
      for {set tile 0} {$tile < $::tile_count} {incr tile} {
        set values {}
        foreach side {max min} {
          foreach direction {input output} {
            set ends [worst_through [tile_pins $direction $tile] $side 1]
            lappend values [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
          }
        }
        lassign $values setup_in setup_out hold_in hold_out
        puts $channel [format "%-18s %10s %10s %10s %10s" "g_tile\[$tile\].u_tile" $setup_in $setup_out $hold_in $hold_out]
      }
      close $channel
      puts "  $name paths in $report"
    }
  }
}
