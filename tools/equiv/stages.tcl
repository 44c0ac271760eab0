# Synthesis with inner stages

# Run the flow's own synthesis script with the inner stages written beside
# the netlist. The stages do not change the netlist, so the netlist written
# here must equal the flow's, and guides the check only where it does.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
