# Flow timing against sign-off's

source flow/common/stage.tcl

proc fail {text} {
  puts "FAIL  correlation: $text"
  flush stdout
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc check_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "no readable $what at $path"
  }
  if {[file size $path] == 0} {
    fail "$what at $path is empty"
  }
}

# Read sign-off's slack at every end of one side from its timing facts, in
# ps, worst first. Each slack line holds side, check, port flag, slack in ns,
# end and start, and the file closes with an end line.
proc signoff_slacks {path side} {
  check_file $path "sign-off timing facts"
  set channel [open $path]
  set slacks {}
  set number 0
  set closed 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
      set closed 1
      continue
    }
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 4]]} {
      close $channel
      fail "$path line $number is no slack line: $line"
    }
    if {[lindex $fields 1] eq $side} {
      lappend slacks [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5] [lindex $fields 2]]
    }
  }
  close $channel
  if {!$closed} {
    fail "$path ends before its end line"
  }
  return [lsort -real -index 0 $slacks]
}

# the flow's worst slack at an end, in ps, over every path group
proc flow_slack {name side scene} {
  set escaped [string map {\[ \\\[ \] \\\]} $name]
  set object [get_pins -quiet $escaped]
  if {![llength $object]} {
    set object [get_ports -quiet $escaped]
  }
  if {[llength $object] != 1} {
    fail "the flow's database has no end $name"
  }
  set worst ""
  foreach end [find_timing_paths -to $object -path_delay $side -scenes $scene -group_path_count 100] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "the flow times no $side path to $name at [string toupper $scene]"
  }
  return $worst
}

set level [setting CORRELATION_LEVEL]
set mode [setting CORRELATION_MODE]
set signoff [setting CORRELATION_SIGNOFF]
set report [setting CORRELATION_REPORT]
set limit [setting CORRELATION_LIMIT_PS 3.0]
set count [setting CORRELATION_COUNT 20]
set build [setting FLOW_BUILD]
setting FLOW_SDC

# Read sign-off's facts first, so that a missing or broken file stops the
# check before the layout is loaded.
set sides {max SS ss setup min FF ff hold}
foreach {side corner scene kind} $sides {
  set ends($side) [lrange [signoff_slacks $signoff/$corner/sta.tsv $side] 0 [expr {$count - 1}]]
  if {[llength $ends($side)] < $count} {
    fail "$signoff/$corner/sta.tsv holds [llength $ends($side)] $kind ends, fewer than $count"
  }
  puts "sign-off's $count worst $kind ends at $corner read from $signoff/$corner/sta.tsv"
}

# Open the final layout and its parasitics as the flow's last stage does.
check_file $build/final.odb "final database"
check_file $build/final.spef "final parasitics"
set ::clock_tree_built 1
read_kit {SS FF}
if {$level eq "drx_top"} {
  foreach corner {ss ff} {
    read_liberty -corner $corner [setting TOP_TILE_LIB_[string toupper $corner]]
    read_liberty -corner $corner [setting TOP_SRAM_LIB]
  }
}
read_db $build/final.odb
read_constraints
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
if {[catch {time_as_signoff} message]} {
  fail $message
}
puts "timing $build/final.odb in $mode mode with $build/final.spef"
flush stdout

# Put the flow's slack beside sign-off's at each end.
set lines [list "$level $mode: the flow's slack beside sign-off's, limit $limit ps" ""]
lappend lines [format "%-5s %-4s %-72s %9s %9s %7s" check rank end sign-off flow diff]
set worst_difference 0.0
set misses 0
foreach {side corner scene kind} $sides {
  set rank 0
  foreach end $ends($side) {
    lassign $end signoff_slack name
    incr rank
    set flow [flow_slack $name $side $scene]
    set difference [expr {$flow - $signoff_slack}]
    set mark ""
    if {abs($difference) > $limit} {
      set mark " over"
      incr misses
    }
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    lappend lines [format "%-5s %4d %-72s %9.2f %9.2f %7.2f%s" $kind $rank $name $signoff_slack $flow $difference $mark]
  }
}
lappend lines "" [format "largest difference %.2f ps, %d ends over %s ps" $worst_difference $misses $limit]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$misses} {
  fail "$misses of [expr {2 * $count}] ends differ from sign-off by more than $limit ps, table in $report"
}
puts "PASS  correlation: $level $mode within $limit ps of sign-off at [expr {2 * $count}] ends"
