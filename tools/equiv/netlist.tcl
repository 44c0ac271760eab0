# Netlist of a stage database

# a stage database, or a netlist on the kit's and the macros' abstracts
if {[info exists ::env(EQUIV_VERILOG)] && $::env(EQUIV_VERILOG) ne ""} {
  foreach lef $::env(EQUIV_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(EQUIV_VERILOG)
  link_design $::env(EQUIV_TOP)
} else {
  read_db $::env(EQUIV_DB)
}
set block [ord::get_db_block]

# Leave out cells with no signal pin (taps, fillers, decaps), which carry no
# logic and have no timing model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "leaving out [llength $physical] masters without signal pins"

# write the stage's netlist
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "netlist in $::env(EQUIV_NETLIST)"

# Write a copy without the scan outputs, which the flow rewires from the
# RTL's constant to the chain ends.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "$::env(EQUIV_REMOVE_PORT)\\\[*" [$bterm getName]] || [$bterm getName] eq $::env(EQUIV_REMOVE_PORT)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "removed $removed bits of $::env(EQUIV_REMOVE_PORT)"
if {$removed == 0} {
  error "no port $::env(EQUIV_REMOVE_PORT) in the design"
}
write_verilog -remove_cells $physical $::env(EQUIV_COPY)
puts "copy in $::env(EQUIV_COPY)"

# Fold each register clone of the placement's clone step back into its
# register, and write that netlist too, with the pairs as hints for the
# check of the clones. The rest of the netlist stays as it is, so the two
# netlists differ in the clones alone.
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp {^(.*)_clone\d+$} [$inst getName] -> original]} {
    continue
  }
  set register [$block findInst $original]
  if {$register eq "NULL"} {
    error "clone [$inst getName] has no register $original"
  }
  lappend pairs [list $inst $register]
}
set lines {}
set registers {}
foreach pair $pairs {
  lassign $pair clone register
  set clone_name [string map {\\ {}} [$clone getName]]
  set register_name [string map {\\ {}} [$register getName]]
  foreach iterm [$clone getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set target [[$register findITerm [[$iterm getMTerm] getName]] getNet]
    if {$target eq "NULL"} {
      error "register $register_name has no net on the pin that its clone $clone_name drives"
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $target
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $target
    }
  }
  odb::dbInst_destroy $clone
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  set index [llength $lines]
  lappend lines "word c$index = A:@q:$clone_name" "word o$index = B:@q:$register_name" "map c$index = o$index"
  lappend registers $register_name
}
foreach register_name [lsort -unique $registers] {
  set index [llength $lines]
  lappend lines "word c$index = A:@q:$register_name" "word o$index = B:@q:$register_name" "map c$index = o$index"
}
puts "folded [llength $pairs] register clones"
write_verilog -remove_cells $physical $::env(EQUIV_SINGLE)
puts "netlist without clones in $::env(EQUIV_SINGLE)"
file mkdir $::env(EQUIV_CLONE_HINTS)
set channel [open $::env(EQUIV_CLONE_HINTS)/hints.lec w]
puts $channel "# written by tools/equiv/netlist.tcl: each register clone of the placement and its register"
puts $channel [join $lines \n]
close $channel
