# The synthesis script runs as it is, with every synthesize call building the operators
# as the run that wrote SYNTH_LIKE did. After a small change of the RTL the unchanged
# operators then keep their structure, which the equivalence check needs to pair them.
rename synthesize synthesize_anew
proc synthesize {args} {
    synthesize_anew {*}$args -like $::env(SYNTH_LIKE)
}
source [file join [file dirname [info script]] synth.tcl]
