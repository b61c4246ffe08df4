source [file join [file dirname [info script]] libraries.tcl]

# CONSTRAINTS
# Functional mode, read with the tree built, so that every arc carries the block's own
# clock insertion delay, and without the driving cells, which the timing model would
# count into every arc.
set source [open $::env(HANDOFF_MODE_SDC)]
set undriven_sdc $::env(HANDOFF_LIB).sdc
set undriven [open $undriven_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $undriven $line
    }
}
close $source
close $undriven
set ::clock_tree_built 1
read_sdc $undriven_sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts [format "%s: mean register clock arrival of %s %.1f ps" $corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY_NAME) $::env(HANDOFF_LIB)
file delete $undriven_sdc
