# Stage procedures

# read the kit's layers, cells and slow corner for the threshold flavours in use
proc read_kit {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt $::env(FLOW_VT) {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  set_thread_count $::env(THREADS)
}

# bar cells without a scan twin, scan and gate cells for repair, and the weakest sizes
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
}

# read the mode's constraints with the shift paths left timed, and the wire values
proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# open the database that a stage left
proc open_stage {stage} {
  read_kit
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

# write the figures of a placed stage for the run table
proc write_figures {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set flops 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  write_report $name [list \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
    "cells $cells" \
    "flops $flops" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $core_area}]]]
}
