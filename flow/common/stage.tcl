# Stage procedures

# Read the kit's layers and cells, and the Liberty of each corner for the
# threshold flavours in use. With several corners each gets its own timing
# scene, named in lower case (ss, ff).
proc read_kit {{corners SS}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    foreach vt $::env(FLOW_VT) {
      foreach group {SIMPLE INVBUF AO OA SEQ} {
        set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
        if {[llength $corners] > 1} {
          read_liberty -corner [string tolower $corner] $files
        } else {
          read_liberty $files
        }
      }
    }
  }
  set_thread_count $::env(THREADS)
}

# bar cells without a scan twin, scan and gate cells for repair, and the weakest sizes
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
}

# Read the mode's constraints with the shift paths left timed, and the wire
# values. Once the tree is built (::clock_tree_built), the port budgets count
# from the mean arrival at the registers, every clock is propagated, clock
# wires are estimated on M5, which carries most of the tree, and estimates
# follow the extraction rules. The platform's clock wire value of 51 ohm/um
# is nearly three times the resistance of M5.
proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

# Put a buffer back on every input port that drives anything else than one
# buffer. A rebuild of logic in setup repair took the buffer of out_ready
# into a NOR2 gate, which left the port on logic. Holding the port nets
# instead left the top 64 ps short of setup after detailed routing.
proc rebuffer_bare_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_${name} -net_name port_${name} \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "input [$bterm getName] drove [llength $loads] loads with no buffer first, buffered again"
    incr added
  }
  puts "$added input ports buffered again"
}

# open the database that a stage left, at the given corners
proc open_stage {stage {corners SS}} {
  read_kit $corners
  read_db $::env(FLOW_BUILD)/$stage.odb
  bar_cells
  read_constraints
}

# save a stage as database and DEF
proc save_stage {stage} {
  puts "saving $stage"
  write_db $::env(FLOW_BUILD)/$stage.odb
  write_def $::env(FLOW_BUILD)/$stage.def
}

# Extract the final layout in OpenROAD, as sign-off does, and read the SPEF
# at each corner. The router's own extraction is a different engine, and no
# option of it came near sign-off's: on the same layout it read 10% less
# coupling on M6, so 3 to 5% less capacitance on the top's long wires, and
# more on M2. That left the top's final setup up to 15.5 ps better than
# sign-off's. OpenROAD cannot read the router's database, so the layout goes
# over as the final DEF and LEF written from the database.
proc extract_final {} {
  set build $::env(FLOW_BUILD)
  if {![info exists ::env(FLOW_EXTRACT_RUN)] || $::env(FLOW_EXTRACT_RUN) eq ""} {
    error "FLOW_EXTRACT_RUN names no command for the final extraction, see tools/correlation.mk"
  }
  set folder $build/extraction
  file delete -force $folder
  file mkdir $folder
  write_lef $folder/final.lef

  # write the extraction script, the technology LEF first
  set lefs [lsort [glob $folder/final*.lef]]
  set script [open $folder/extract.tcl w]
  puts $script [list source [file normalize flow/common/stage.tcl]]
  puts $script [list extract_as_signoff $lefs [file normalize $build/final.def] [file normalize $build/final.spef]]
  close $script

  puts "extracting $build/final.def, log in $folder/extract.log"
  if {[catch {exec {*}$::env(FLOW_EXTRACT_RUN) $folder/extract.tcl > $folder/extract.log 2>@1} message]} {
    error "final extraction failed, see $folder/extract.log: $message"
  }
  read_spef -corner ss $build/final.spef
  read_spef -corner ff $build/final.spef
  time_as_signoff
}

# Take the router's timing settings that make it read the final parasitics
# as sign-off does. They live with the tools, since they name the router's
# own commands.
proc time_as_signoff {} {
  if {![info exists ::env(FLOW_ROUTER_TIMING)] || ![file isfile $::env(FLOW_ROUTER_TIMING)]} {
    error "FLOW_ROUTER_TIMING names no file of timing settings, see tools/correlation.mk"
  }
  source $::env(FLOW_ROUTER_TIMING)
}

# OpenROAD's extraction with sign-off's settings: the cuts take the kit's
# resistances, whatever the LEF gives them, and the rules hold one model,
# which serves every corner.
proc extract_as_signoff {lefs def spef} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Aim placement 6 points over the present utilization, which leaves room
# around every cell for the buffers and sizes of timing repair.
proc placement_density {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$cells / ([$core dx] * double([$core dy])) + 0.06}
}

# copy what a command prints to a report, adding to it after the first call of a session
proc report_to {name command} {
  set folder $::env(FLOW_BUILD)/reports
  file mkdir $folder
  if {[info exists ::reports_written($name)]} {
    tee -file $folder/$name -append $command
  } else {
    tee -file $folder/$name $command
  }
  set ::reports_written($name) 1
}

# write lines of text to a report
proc write_report {name lines} {
  set folder $::env(FLOW_BUILD)/reports
  file mkdir $folder
  set channel [open $folder/$name w]
  puts $channel [join $lines "\n"]
  close $channel
}

# write the figures of a placed stage for the run table, and any further lines
proc write_figures {name {more {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set flops 0
  set spares 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  set lines [list \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]]]

  # add each corner's own slacks where several are loaded
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      set corner [$scene name]
      foreach {side kind} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        lappend lines [format "${kind}_wns_${corner}_ps %.1f" $worst] [format "${kind}_tns_${corner}_ps %.1f" $total]
      }
    }
  }

  write_report $name [concat $lines [list \
    "cells $cells" \
    "flops $flops" \
    "spare_cells $spares" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $core_area}]]] $more]
}

# read the figures that an earlier stage wrote, as a dictionary
proc read_figures {name} {
  set figures {}
  set report [open $::env(FLOW_BUILD)/reports/$name]
  foreach line [split [read $report] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $report
  return $figures
}

# check the routed layout against the router's rules and return the count of violations
proc count_route_violations {name} {
  set file $::env(FLOW_BUILD)/reports/$name
  drt::check_drc -output_file $file
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# count the signal nets with two pins or more that have no wire
proc count_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
