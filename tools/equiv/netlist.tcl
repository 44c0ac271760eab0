# Netlist of a stage database

read_db $::env(EQUIV_DB)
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
