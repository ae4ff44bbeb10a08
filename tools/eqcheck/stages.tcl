# The flow's own synthesis script, run once more with the design's inner stages written out for the
# checker. Stages leave the netlist unchanged, and the make include compares it with the flow's.
rename synthesize flow_synthesize
proc synthesize { args } { flow_synthesize {*}$args -stages $::env(STAGES) }
source tools/synth.tcl
