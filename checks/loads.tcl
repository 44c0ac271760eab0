# Broadcast loads and clone groups

source checks/hierarchy.tcl

set limit 32

# The broadcast bus of drx_broadcast from its lowest bit up, as the module
# packs it, each field with its width.
set bus_fields {cfg_data 32 cfg_addr 5 coef_data 64 coef_addr 3 coef_valid 1 rsm_frac 16 rsm_valid 1
  cic_rate_tick 1 cic_rate_shift 5 gate_apply 1 strobe 1}
set bus_width 130

proc bus_field {bit} {
  set low 0
  foreach {field width} $::bus_fields {
    if {$bit < $low + $width} {
      return [expr {$width == 1 ? $field : "$field\[[expr {$bit - $low}]\]"}]
    }
    incr low $width
  }
  error "bit $bit lies beyond the broadcast bus"
}

# the port name of a tile input register
proc input_signal {name} {
  dict get {strobe strobe gate gate_apply shift cic_rate_shift tick cic_rate_tick cfg_valid cfg_valid
    cfg_addr cfg_addr cfg_data cfg_data rsm_valid rsm_valid rsm_frac rsm_frac coef_valid coef_valid
    coef_addr coef_addr coef_data coef_data} $name
}

# The stage and clone group of a broadcast or reset register, or nothing.
# A group holds the registers that carry one signal: the copies of the RTL
# and the flow's clones, whose names end in _clone and a number.
proc classify {name} {
  regsub {_clone\d+$} $name {} base
  regsub {\$_\w+$} $base {} base
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/(.*)$} $base -> tile local]} {
    if {[regexp {^(strobe|gate|tick|cfg_valid|rsm_valid|coef_valid)_in$} $local -> signal]} {
      return [list "stage 6" "6 [input_signal $signal]"]
    }
    if {[regexp {^(shift|cfg_addr|cfg_data|rsm_frac|coef_addr|coef_data)_in\[(\d+)\]$} $local -> signal bit]} {
      return [list "stage 6" "6 [input_signal $signal]\[$bit\]"]
    }
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(.*)$} $local -> lane register]} {
      switch -regexp -matchvar found -- $register {
        {^load$} { return [list "stage 7" "7 strobe"] }
        {^tick$} { return [list "stage 7" "7 cic_rate_tick"] }
        {^rsm_valid_lane$} { return [list "stage 7" "7 rsm_valid"] }
        {^rsm_frac_lane\[(\d+)\]$} { return [list "stage 7" "7 rsm_frac\[[lindex $found 1]\]"] }
        {^shift_taken\[(\d+)\]$} { return [list "stage 7" "7 cic_rate_shift\[[lindex $found 1]\] taken"] }
        {^round_shift\[(\d+)\]$} { return [list "stage 7" "7 round_shift\[[expr {[lindex $found 1] % 4}]\]"] }
        {^read_coil\[(\d+)\]$} {
          return [list "stage 7" "7 coil slot\[[expr {[lindex $found 1] % 4}]\] of g_tile\[$tile\] lane $lane"]
        }
      }
      return {}
    }
    if {$local eq "u_reset_tree.rst_n_root"} {
      return [list "tile reset tree" "tile reset root"]
    }
    if {[regexp {^u_reset_tree\.rst_n_leaf\[\d+\]$} $local]} {
      return [list "tile reset tree" "tile reset leaves"]
    }
    return {}
  }
  if {[regexp {^u_broadcast\.stage_(a|b)\[(\d+)\]$} $base -> stage bit]} {
    set stage [string toupper $stage]
    return [list "stage $stage" "$stage [bus_field [expr {$bit % $::bus_width}]]"]
  }
  if {[regexp {^u_broadcast\.stage_(a|b)_cfg_valid\[(\d+)\]$} $base -> stage tile]} {
    set stage [string toupper $stage]
    return [list "stage $stage" "$stage cfg_valid\[$tile\]"]
  }
  switch -regexp -- $base {
    {^u_core_reset_sync\.rst_n_sync$} { return [list "top reset tree" "core reset synchronizer"] }
    {^u_axi_reset_sync\.rst_n_sync$} { return [list "top reset tree" "AXI4-Lite reset synchronizer"] }
    {^tile_reset_a$} { return [list "top reset tree" "tile reset, first stage"] }
    {^tile_reset_b\[\d+\]$} { return [list "top reset tree" "tile reset, second stage"] }
    {^tile_reset_c\[\d+\]$} { return [list "top reset tree" "tile reset, third stage"] }
    {^top_reset_a$} { return [list "top reset tree" "top reset root"] }
    {^top_reset_b\[\d+\]$} { return [list "top reset tree" "top reset leaves"] }
  }
  return {}
}

# where a register stands in the top's coordinates
proc place_of {name} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/(.*)$} $name -> tile local]} {
    if {![dict exists $::tile_places $local]} {
      return {- -}
    }
    return [tile_to_top [dict get $::top_places "tile g_tile_${tile}_u_tile"] [dict get $::tile_places $local]]
  }
  if {![dict exists $::top_places $name]} {
    return {- -}
  }
  dict get $::top_places $name
}

# the worst setup slack at a register's data input and outputs
proc register_slack {inst} {
  set worst 1e30
  foreach iterm [concat [list [$inst findITerm D]] [driving_pins $inst]] {
    if {$iterm eq "NULL"} {
      continue
    }
    set pin [sta_pin [$inst getName] [[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

if {[catch {read_sources} sources]} {
  check 0 "no sources to check: $sources"
  close_checks
}
set out [setting INTEGRATION_OUT]

run_checks "loads" {
  describe_sources $sources
  open_flat $sources SS func
  set ::tile_places [read_places [dict get $sources tile_places]]
  set ::top_places [read_places [dict get $sources top_places]]

  # every register of the broadcast and reset trees, and the others over the limit
  set stages {"top reset tree" "stage A" "stage B" "stage 6" "stage 7" "tile reset tree"}
  set registers {}
  set others {}
  set clones 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]]} {
      continue
    }
    set name [shown_name [$inst getName]]
    set loads [register_loads $inst]
    set kind [classify $name]
    if {![llength $kind]} {
      if {$loads > $limit} {
        lappend others [list $name $loads]
      }
      continue
    }
    lassign $kind stage group
    lassign [place_of $name] x y
    dict lappend registers $stage [list $group $name $loads $x $y [register_slack $inst]]
    if {[regexp {_clone\d+$} $name]} {
      incr clones
    }
  }

  # one check a stage
  foreach stage $stages {
    if {![dict exists $registers $stage]} {
      check 0 "$stage: no register found"
      continue
    }
    set members [dict get $registers $stage]
    set groups [llength [lsort -unique [lmap member $members { lindex $member 0 }]]]
    set most [lindex [lsort -integer -decreasing -index 2 $members] 0]
    set least [lindex [lsort -integer -increasing -index 2 $members] 0 2]
    set over [lsort -integer -decreasing -index 2 [lmap member $members {
      if {[lindex $member 2] <= $limit} continue
      set member
    }]]
    set text [format "%s: %d registers in %d clone groups drive %d to %d loads, the most at %s" \
      $stage [llength $members] $groups $least [lindex $most 2] [lindex $most 1]]
    if {[llength $over]} {
      append text ", [llength $over] over $limit"
    }
    check [expr {![llength $over]}] $text

    # list the registers over the limit, the same register of every tile on one line
    set alike {}
    foreach member $over {
      regsub {^g_tile\[\d+\]} [lindex $member 1] {g_tile[*]} key
      dict lappend alike $key [lindex $member 2]
    }
    set shown 0
    dict for {key counts} $alike {
      if {[incr shown] > 20} {
        puts "  and [expr {[dict size $alike] - 20}] more"
        break
      }
      set count [llength $counts]
      puts [format "  %s drives %d loads%s" $key [tcl::mathfunc::max {*}$counts] \
        [expr {$count > 1 ? " in $count tiles" : ""}]]
    }
  }
  note "the flow made $clones clones of broadcast and reset registers"
  if {[llength $others]} {
    set worst [lindex [lsort -integer -decreasing -index 1 $others] 0]
    note "[llength $others] registers outside the broadcast and reset trees drive more than $limit loads, the most [lindex $worst 1] at [lindex $worst 0]"
  }

  # the clone report, each group with its members' loads, place and slack
  set text [open $out/clone_report.txt w]
  set table [open $out/clone_report.tsv w]
  puts $text "Clone groups of the broadcast and reset registers"
  puts $text "tile from [dict get $sources tile_from]"
  puts $text "top from [dict get $sources top_from]"
  puts $text "Loads are counted through buffers and inverters, places are in the top's coordinates,"
  puts $text "and slack is the worst setup slack at the register's input or output at SS in func mode.\n"
  puts $table [join {stage group register loads x_um y_um slack_ps} \t]
  foreach stage $stages {
    if {![dict exists $registers $stage]} {
      continue
    }
    set members [lsort -index 1 -dictionary [dict get $registers $stage]]
    set grouped {}
    foreach member $members {
      dict lappend grouped [lindex $member 0] $member
    }
    puts $text "== $stage\n"
    foreach group [lsort -dictionary [dict keys $grouped]] {
      set list [dict get $grouped $group]
      set counts [lmap member $list { lindex $member 2 }]
      set least [tcl::mathfunc::min {*}$counts]
      set most [tcl::mathfunc::max {*}$counts]
      puts $text [format "%s: %d register%s, %s loads" $group [llength $list] [expr {[llength $list] > 1 ? "s" : ""}] \
        [expr {$least == $most ? $most : "$least to $most"}]]
      foreach member $list {
        lassign $member - name loads x y slack
        set slack_text [expr {$slack > 1e20 ? "-" : [format %.1f $slack]}]
        puts $text [format "  %-72s %4d %9s %8s %8s" $name $loads $x $y $slack_text]
        puts $table [join [list $stage $group $name $loads $x $y $slack_text] \t]
      }
    }
    puts $text ""
  }
  if {[llength $others]} {
    puts $text "== other registers over $limit loads, outside the limit\n"
    foreach other [lsort -integer -decreasing -index 1 $others] {
      puts $text [format "  %-72s %4d" {*}$other]
    }
  }
  close $text
  close $table
  puts "  clone report in $out/clone_report.txt"
}
