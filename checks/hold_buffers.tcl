# Hold buffers of the top by path

source flow/common/stage.tcl
source flow/common/scan.tcl

proc fail {text} {
  puts "FAIL  hold buffers: $text"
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

# Stop on a database that is missing, empty or unreadable, before the
# reader gets it.
proc check_file {path what} {
  if {![file exists $path]} {
    fail "no $what at $path"
  }
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what at $path is not a readable file"
  }
  if {[file size $path] == 0} {
    fail "$what at $path is empty"
  }
}

# an instance name with every bus index replaced by [*], to group bits
proc bus_pattern {name} {
  regsub -all {\\?\[\d+\\?\]} $name {[*]} pattern
  return $pattern
}

# A path end's pin as the report shows it: a register by its name, a port
# or a macro pin as it stands.
proc shown_point {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/(Q|QN|CLK)$} $name -> register]} {
    return $register
  }
  return $name
}

# the first class whose rules match a path, in the order of the table
proc path_class {start end start_clock end_clock} {
  foreach {class rules} $::classes {
    if {$class eq "crossing"} {
      if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return $class
      }
      continue
    }
    foreach rule $rules {
      lassign $rule side pattern
      if {[string match $pattern [set $side]]} {
        return $class
      }
    }
  }
  return other
}

# Classes in order of precedence. A crossing is a path whose launch and
# capture clocks differ. Names are matched without escapes.
set ::classes {
  scan {
    {end */SI} {end */SE} {end scan_out*} {end */scan_in*} {end */scan_en} {end */test_mode}
    {start scan_in*} {start scan_en} {start test_mode}
  }
  crossing {}
  converter {
    {start adc_*} {end */adc_data*} {end */adc_frame*}
  }
  event {
    {start seq_*} {start u_seq_timing.*} {end u_seq_timing.*} {end */strobe} {end */gate_apply}
  }
  spine {
    {start u_broadcast.*} {end u_broadcast.*} {start u_coef_store.*} {end u_coef_store.*}
    {start *u_sram.u_macro/*} {end *u_sram.u_macro/*}
    {end g_tile*/coef_*} {end g_tile*/rsm_*} {end g_tile*/cfg_*} {end g_tile*/cic_rate_*}
  }
  stream {
    {start g_buffer*} {end g_buffer*} {start u_out_gather.*} {end u_out_gather.*}
    {start g_tile*/word_*} {end g_tile*/word_*} {start out_*} {end out_*}
  }
}
set class_names [concat [dict keys $::classes] other untimed]

set database [setting HOLD_BUFFERS_DB]
set reference [setting HOLD_BUFFERS_REFERENCE none]
set report_file [setting HOLD_BUFFERS_REPORT]
set prefix [setting HOLD_BUFFERS_PREFIX hold]
foreach name {PLATFORM_DIR FLOW_VT FLOW_SDC THREADS TOP_TILE_LIB_SS TOP_TILE_LIB_FF TOP_SRAM_LIB} {
  setting $name
}
check_file $database database
check_file $::env(FLOW_SDC) constraints
foreach corner {SS FF} {
  check_file $::env(TOP_TILE_LIB_$corner) "tile view at $corner"
}
check_file $::env(TOP_SRAM_LIB) "SRAM view"

# collect the instance names of the reference stage
set known {}
if {$reference ne "none"} {
  check_file $reference "reference database"
  puts "reading the reference $reference"
  flush stdout
  if {[catch {read_db $reference} message]} {
    fail "cannot read the reference $reference: $message"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set known [$inst getName] 1
  }
  if {![dict size $known]} {
    fail "the reference $reference holds no instances"
  }
  ord::clear
}

# read the stage at both corners, as the flow times it after the tree
puts "reading $database at SS and FF"
flush stdout
read_kit {SS FF}
foreach corner {ss ff} {
  read_liberty -corner $corner $::env(TOP_TILE_LIB_[string toupper $corner])
  read_liberty -corner $corner $::env(TOP_SRAM_LIB)
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  fail "$database holds no placed design"
}
set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
  fail "cannot read the constraints $::env(FLOW_SDC): $message"
}

# Take the parasitics that the stage was timed on: its extraction where one
# was written beside it, the global routes where it has them, or else the
# placement.
set spef [file rootname $database].spef
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed && [file exists $spef]} {
  puts "parasitics from $spef"
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
} elseif {$routed} {
  puts "parasitics extracted from the routed wires"
  extract_parasitics
} elseif {$guided} {
  puts "parasitics estimated on the global routes"
  estimate_parasitics -global_routing
} else {
  puts "parasitics estimated on the placement"
  estimate_parasitics -placement
}
flush stdout

# Find the hold buffers: instances that the reference lacks, named by hold
# repair, each a buffer by its function and on a data net.
set buffers {}
set other_new {}
set clock_named 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $known $name]} {
    continue
  }
  set master [$inst getMaster]
  if {![string match ${prefix}* $name]} {
    if {$reference ne "none" && [repeater_kind $master] eq "buffer"} {
      regsub {_?\d+$} $name {} kind
      if {[string match clk* $kind]} {
        set kind clock
      }
      dict incr other_new $kind
    }
    continue
  }
  if {[repeater_kind $master] ne "buffer"} {
    fail "$name is named as a hold buffer but [$master getName] is not a buffer"
  }
  set input [signal_net $inst 0]
  if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
    incr clock_named
    continue
  }
  lappend buffers $inst
}
puts "[llength $buffers] hold buffers in $database"
if {$clock_named} {
  puts "note: $clock_named cells named as hold buffers sit on clock nets and are left out"
}
flush stdout

# Class each buffer by the worst hold path through its output, over both
# corners, and sum the buffers and their area by class and by the pair of
# start and end with bus indices merged.
set dbu [$block getDbUnitsPerMicron]
set count {}
set area {}
set pairs {}
foreach class $class_names {
  dict set count $class 0
  dict set area $class 0.0
}
set done 0
foreach inst $buffers {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set pin_name ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_name [[$iterm getMTerm] getName]
    }
  }
  set output [get_pins -quiet [string map {\[ \\\[ \] \\\] * \\*} [$inst getName]]/$pin_name]
  if {![llength $output]} {
    fail "the timer has no output pin of [$inst getName]"
  }
  if {[catch {find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1} ends]} {
    fail "no hold path could be found through [$inst getName]: $ends"
  }
  if {![llength $ends]} {
    set class untimed
    set key "[bus_pattern [$inst getName]] (no timed path)"
    set slack ""
  } else {
    set path_end [lindex $ends 0]
    set start [shown_point [get_property $path_end startpoint]]
    set end [shown_point [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set start [string map {\\ {}} $start]
    set end [string map {\\ {}} $end]
    set class [path_class $start $end $start_clock $end_clock]
    set key "[bus_pattern $start] -> [bus_pattern $end]"
    set slack [get_property $path_end slack]
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $size}]
  if {![dict exists $pairs $class $key]} {
    dict set pairs $class $key [list 0 0.0 inf]
  }
  lassign [dict get $pairs $class $key] buffers_on area_on worst
  if {$slack ne "" && $slack < $worst} {
    set worst $slack
  }
  dict set pairs $class $key [list [expr {$buffers_on + 1}] [expr {$area_on + $size}] $worst]
  incr done
  if {$done % 1000 == 0} {
    puts "classed $done of [llength $buffers]"
    flush stdout
  }
}

# table by class, then the ten pairs of each class with the most buffers
set lines [list "Hold buffers of $database by path class" ""]
if {$reference ne "none"} {
  lappend lines "Instances that $reference also holds are left out." ""
}
lappend lines [format "%-10s %8s %12s" class buffers area_um2]
set total 0
set total_area 0.0
foreach class $class_names {
  lappend lines [format "%-10s %8d %12.2f" $class [dict get $count $class] [dict get $area $class]]
  incr total [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
lappend lines [format "%-10s %8d %12.2f" total $total $total_area]
foreach class $class_names {
  if {![dict exists $pairs $class]} {
    continue
  }
  lappend lines "" "$class: pairs with the most buffers (bus indices merged), worst hold slack in ps"
  set ranked {}
  dict for {key figures} [dict get $pairs $class] {
    lappend ranked [list $key {*}$figures]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -real -index 3 $ranked]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry key buffers_on area_on worst
    set worst [expr {$worst eq "inf" ? "-" : [format %.1f $worst]}]
    lappend lines [format "  %6d %9.2f %7s  %s" $buffers_on $area_on $worst $key]
  }
  if {[llength $ranked] > 10} {
    lappend lines "  and [expr {[llength $ranked] - 10}] more pairs"
  }
}
if {[dict size $other_new]} {
  lappend lines "" "Other buffers that the reference lacks, by name"
  dict for {kind number} $other_new {
    lappend lines [format "  %-12s %6d" $kind $number]
  }
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "report in $report_file"
