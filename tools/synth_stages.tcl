# Synthesis with inner stages

# Add the stages folder to synthesize
# The stages guide the equivalence search and leave the netlist unchanged, so
# this run must give the flow's netlist byte for byte.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::stages_dir {*}$args
}

source [file dirname [info script]]/synth.tcl
