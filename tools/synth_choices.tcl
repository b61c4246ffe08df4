source [file join [file dirname [info script]] synth.tcl]

# CHOICES
# How the operators were built and which polarity each register took, for a later run
# that must build them the same way.
report_choices > $::env(SYNTH_OUT)/choices.txt
