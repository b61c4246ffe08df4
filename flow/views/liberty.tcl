source [file join [file dirname [info script]] session.tcl]

# CONSTRAINTS
# The context's constraints without the driving cells, which the timing model would count
# into every arc. The clocks are propagated, so every arc carries the level's own clock
# insertion delay.
# The global derates are noted on the way for the clock tree bounds below.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
rename set_timing_derate set_timing_derate_applied
proc set_timing_derate {args} {
    if {[llength $args] == 3} {
        lassign $args side factor kind
        dict set ::derates [string trimleft $side -] [string trimleft $kind -] $factor
    }
    set_timing_derate_applied {*}$args
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
rename set_timing_derate {}
rename set_timing_derate_applied set_timing_derate
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
write_timing_model -library_name $::env(VIEW_LIBRARY_NAME) $::env(VIEW_LIB).nominal

# CLOCK TREE BOUNDS
# The timing model writes the clock pin's earliest and latest register latency at nominal
# delay, without the constraints' on-chip variation, which every arc carries. Each bound
# is scaled here by the early or late derate that the context sets on cells and nets
# alike, so that the tree builder of the level above reads the latencies that timing sees.
# The unscaled model is kept beside the view for the level above's own model, whose tree
# tables already hold the lane's and are scaled once there.
proc derate {side} {
    foreach kind {cell_delay net_delay} {
        if {![dict exists $::derates $side $kind]} {
            error "no global $side derate on ${kind}s in $::env(VIEW_SDC)"
        }
    }
    if {[dict get $::derates $side cell_delay] != [dict get $::derates $side net_delay]} {
        error "the $side derates of cells and nets differ in $::env(VIEW_SDC)"
    }
    return [dict get $::derates $side cell_delay]
}
set factor [dict create min_clock_tree_path [derate early] max_clock_tree_path [derate late]]
set source [open $::env(VIEW_LIB).nominal]
set lines [split [read $source] "\n"]
close $source
set tree ""
set scaled 0
set out [open $::env(VIEW_LIB) w]
foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line] || [regexp {^\s*pin\(} $line]} {
        set tree ""
    }
    regexp {timing_type : (min_clock_tree_path|max_clock_tree_path);} $line -> tree
    if {$tree ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * [dict get $factor $tree]}]}] ,]
        set line $head$numbers$tail
        incr scaled
    }
    puts $out $line
}
close $out
if {$scaled == 0} {
    error "no clock tree table found in $::env(VIEW_LIB)"
}
puts "clock tree tables scaled by the derates [dict values $factor]: $scaled"
