# SYNTHESIS WITH STAGES
# The team's script runs as it is, with synthesize made to write its inner stages to EQCHECK_STAGES. The stages do
# not change the netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQCHECK_STAGES)
}

source tools/synth.tcl
