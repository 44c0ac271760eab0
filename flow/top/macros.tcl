# Macro helpers of the top

# read the abstracts of the tiles and SRAMs
proc read_macro_abstracts {} {
  foreach lef $::env(TOP_MACRO_LEFS) {
    read_lef $lef
  }
}

# read the timing views of the tiles and SRAMs
proc read_macro_views {} {
  foreach lib $::env(TOP_MACRO_LIBS) {
    read_liberty $lib
  }
}

# open the database that a stage left, with the macros' timing views
proc open_top_stage {stage} {
  read_kit
  read_macro_views
  read_db $::env(FLOW_BUILD)/$stage.odb
  bar_cells
  read_constraints
}

# the instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the index in brackets that follows a prefix in an instance name
proc index_after {inst prefix} {
  if {![regexp "${prefix}\\\\?\\\[(\\d+)" [$inst getName] -> index]} {
    error "[$inst getName] has no index after $prefix"
  }
  return $index
}

# Return the instances of a master that a pin's fan-in reaches within a
# given number of cells. Flops are followed through their data input only,
# so the walk keeps to the data flow and stays out of the control logic.
proc fanin_masters {iterm master_name depth} {
  set found {}
  set seen {}
  set todo [list $iterm 0]
  while {[llength $todo]} {
    set todo [lassign $todo pin level]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $master_name} {
        lappend found $inst
        continue
      }
      if {$level >= $depth || [$master isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set name [[$input getMTerm] getName]
        if {[$master isSequential] && $name ne "D"} {
          continue
        }
        lappend todo $input [expr {$level + 1}]
      }
    }
  }
  return [lsort -unique $found]
}

# the centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the centre of an instance pin's shape in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# write the top's own figures of a placed stage, macros, taps and fillers apart
proc write_top_figures {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  write_report $name [list \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
    "macros $macros" \
    "cells $cells" \
    [format "cell_area_um2 %.1f" $area] \
    [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]]
}

# Open a stage at the slow and fast corners, each with its own tile view.
# The SRAM has a typical view only, which both corners take.
proc open_top_corners {stage} {
  read_kit {SS FF}
  foreach corner {ss ff} {
    read_liberty -corner $corner $::env(TOP_TILE_LIB_[string toupper $corner])
    read_liberty -corner $corner $::env(TOP_SRAM_LIB)
  }
  read_db $::env(FLOW_BUILD)/$stage.odb
  bar_cells
  read_constraints
}
