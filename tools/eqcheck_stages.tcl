# gatesyn script: the flow's synthesis once more, writing the inner stages that guide eqcheck

# The stages leave the netlist unchanged, which the make step confirms against the flow's own
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] synth.tcl]
