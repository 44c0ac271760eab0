# Sources of the integration checks

source checks/hierarchy.tcl

set out [setting INTEGRATION_OUT]/sources
set tile_build [setting INTEGRATION_TILE build/drx_tile]
set top_build [setting INTEGRATION_TOP build/drx_top]

# Take a level's netlist and parasitics from its last whole sign-off run
# where that run read the layout that the flow holds now, else from the
# flow's final files. Return {netlist spef_SS spef_FF origin}, or nothing
# where the level has no final files.
proc level_files {build signoff} {
  set netlist $signoff/layout/final.v
  set parasitics [list $signoff/parasitics/SS.spef $signoff/parasitics/FF.spef]
  set whole [expr {[file exists $netlist] && [file exists [lindex $parasitics 0]] && [file exists [lindex $parasitics 1]]}]
  if {$whole && [file exists $build/final.def] && [file mtime $netlist] >= [file mtime $build/final.def]} {
    return [list $netlist {*}$parasitics "the sign-off run in $signoff"]
  }
  if {[file exists $build/final.v] && [file exists $build/final.spef] && [file exists $build/final.odb]} {
    set written [clock format [file mtime $build/final.spef] -format {%Y-%m-%d %H:%M}]
    return [list $build/final.v $build/final.spef $build/final.spef "the flow's final files in $build, written $written"]
  }
  return {}
}

# the layout stage whose database was written last, with its number
proc latest_stage {build} {
  set latest ""
  set time 0
  foreach file [glob -nocomplain $build/*_*.odb] {
    if {[regexp {^(\d+)_\w+$} [file rootname [file tail $file]] -> number] && [file mtime $file] > $time} {
      set latest [list [file rootname [file tail $file]] $number]
      set time [file mtime $file]
    }
  }
  return $latest
}

# copy a file of the top with the tile instances under their plain names
proc copy_plain {from to} {
  exec sed -E {s/(\\)?g_tile\\?\[([0-9]+)\\?\]\\?\.u_tile( )?/g_tile_\2_u_tile\3/g} $from > $to
}

# ---------------------------------------------------------------------------
# sessions

switch -- [setting INTEGRATION_SESSION driver] {
  tile {
    run_checks "places of the tile" {
      read_db $tile_build/final.odb
      write_places $out/tile_places.txt
      check 1 "tile places written from $tile_build/final.odb"
    }
  }
  top {
    run_checks "places of the top" {
      set stage [setting INTEGRATION_TOP_DB]
      set platform [setting PLATFORM_DIR]
      read_lef $platform/lef/asap7_tech_1x_201209.lef
      foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
      }
      read_lef $platform/lef/fakeram_256x64.lef
      read_lef [setting INTEGRATION_TILE_LEF]
      foreach flavour {LVT RVT SLVT} {
        foreach group {SIMPLE INVBUF AO OA SEQ} {
          read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        }
      }
      read_liberty [setting INTEGRATION_TILE_LIB]
      read_liberty $platform/lib/NLDM/fakeram_256x64.lib
      read_db $top_build/$stage.odb
      write_places $out/top_places.txt
      check 1 "top places written from $top_build/$stage.odb"

      # Estimate the parasitics of a top that has no final files yet: from
      # the placement, the global routes, or the routed metal as far as
      # the stage has it.
      if {[setting INTEGRATION_ESTIMATE 0]} {
        regexp {^(\d+)_} $stage -> number
        if {$number >= 7} {
          set ::clock_tree_built 1
        }
        read_sdc [setting INTEGRATION_CONSTRAINTS constraints]/drx_top_func.sdc
        source $platform/setRC.tcl
        if {$number >= 7} {
          set_propagated_clock [all_clocks]
          set_wire_rc -clock -layer M5
        }
        if {$number >= 9} {
          extract_parasitics -ext_model_file $platform/rcx_patterns.rules
          write_spef $out/top_estimated.spef
        } elseif {$number == 8} {
          estimate_parasitics -global_routing -spef_file $out/top_estimated.spef
        } else {
          estimate_parasitics -placement -spef_file $out/top_estimated.spef
        }
        write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $out/top_estimated.v
        check 1 "top netlist and estimated parasitics written from $top_build/$stage.odb"
      }
    }
  }
  driver {
    run_checks "sources" {
      file delete -force $out
      file mkdir $out
      set sources {}

      # tile
      set tile [level_files $tile_build [setting INTEGRATION_TILE_SIGNOFF build/signoff/drx_tile]]
      if {![llength $tile]} {
        error "the tile has no final netlist and parasitics in $tile_build"
      }
      lassign $tile netlist spef_ss spef_ff origin
      dict set sources tile_netlist $netlist
      dict set sources tile_spef_SS $spef_ss
      dict set sources tile_spef_FF $spef_ff
      dict set sources tile_from $origin
      dict set sources tile_places $out/tile_places.txt

      # top, routed or at its latest stage
      set forced [setting INTEGRATION_TOP_STAGE none]
      set top [expr {$forced eq "none" ? [level_files $top_build [setting INTEGRATION_TOP_SIGNOFF build/signoff/drx_top]] : {}}]
      if {[llength $top]} {
        lassign $top netlist spef_ss spef_ff origin
        set ::env(INTEGRATION_TOP_DB) final
        set ::env(INTEGRATION_ESTIMATE) 0
        dict set sources top_state routed
        dict set sources top_tree 1
      } else {
        if {$forced ne "none"} {
          set stage [list $forced [lindex [split $forced _] 0]]
        } else {
          set stage [latest_stage $top_build]
        }
        if {![llength $stage] || ![file exists $top_build/[lindex $stage 0].odb]} {
          error "the top has neither final files nor a stage database in $top_build"
        }
        lassign $stage name number
        set ::env(INTEGRATION_TOP_DB) $name
        set ::env(INTEGRATION_ESTIMATE) 1
        set netlist $out/top_estimated.v
        set spef_ss $out/top_estimated.spef
        set spef_ff $out/top_estimated.spef
        set origin "$top_build/$name.odb, not routed"
        dict set sources top_state $name.odb
        dict set sources top_tree [expr {$number >= 7}]
      }
      dict set sources top_from $origin
      dict set sources top_places $out/top_places.txt
      note "tile from [dict get $sources tile_from]"
      note "top from $origin"

      # the sessions that read each level's database
      run_sessions [info script] {tile top}
      foreach file [list $netlist $spef_ss $spef_ff] {
        if {![file exists $file]} {
          error "$file was not written"
        }
      }

      # the top's netlist and parasitics with the tiles under plain names
      copy_plain $netlist $out/top.v
      dict set sources top_netlist $out/top.v
      copy_plain $spef_ss $out/top_SS.spef
      dict set sources top_spef_SS $out/top_SS.spef
      if {$spef_ff eq $spef_ss} {
        dict set sources top_spef_FF $out/top_SS.spef
      } else {
        copy_plain $spef_ff $out/top_FF.spef
        dict set sources top_spef_FF $out/top_FF.spef
      }

      set channel [open $out/sources.txt w]
      dict for {key value} $sources {
        puts $channel "$key $value"
      }
      close $channel
      check 1 "sources listed in $out/sources.txt"
    }
  }
}
