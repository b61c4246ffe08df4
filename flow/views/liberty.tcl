source [file join [file dirname [info script]] session.tcl]

# CONSTRAINTS
# The context's constraints without the driving cells, which the timing model would count
# into every arc. The clocks are propagated, so every arc carries the level's own clock
# insertion delay.
# The driving cells are kept for the inputs' capacitance, and the global derates for the
# clock tree bounds, below.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {
    lappend ::drives $args
}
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

# EARLY DRIVE OF THE INPUTS
# A Liberty pin is one lumped capacitance, so the level above times an input's driver
# against the whole net, although the routed net's resistance shields part of it: hold
# above the block read up to 5.8 ps optimistic. Now that the model is written, the
# constraints' driving cells are applied, on the clock ports first so that the difference
# read at each data input is its own drive, and scripts/view_capacitance.py sets each data
# input's early capacitance to the lumped load of the same delay. The clock ports keep
# theirs, since they are judged by their insertion and their nets end at a buffer.
set clock_ports [get_ports -quiet [lsort -unique [concat {*}[lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set drive_of {}
foreach drive $::drives {
    set options [lrange $drive 0 end-1]
    foreach option {-rise -fall -min -max -multiply_by -dont_scale} {
        if {$option in $options} {
            error "set_driving_cell $option is not modelled here: $drive"
        }
    }
    foreach item [lindex $drive end] {
        set ports [expr {[catch {get_full_name $item}] ? [get_ports $item] : [list $item]}]
        foreach port $ports {
            dict set drive_of [get_full_name $port] $options
        }
    }
}
proc option {options name default} {
    set at [lsearch -exact $options $name]
    expr {$at < 0 ? $default : [lindex $options [expr {$at + 1}]]}
}
proc early_port_arrivals {ports} {
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set arrival ""
            foreach path_end [find_timing_paths -path_delay min -${edge}_through $port] {
                foreach point [$path_end points] {
                    if {[get_full_name [$point pin]] eq $name} {
                        set arrival [expr {[$point arrival] * 1e12}]
                        break
                    }
                }
            }
            dict set found $name $edge $arrival
        }
    }
    return $found
}
foreach port $clock_ports {
    set name [get_full_name $port]
    if {[dict exists $drive_of $name]} {
        set_driving_cell {*}[dict get $drive_of $name] $port
    }
}
set data_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_names || ![dict exists $drive_of [get_full_name $port]]} {
        continue
    }
    set port
}]
set undriven [early_port_arrivals $data_ports]
foreach port $data_ports {
    set_driving_cell {*}[dict get $drive_of [get_full_name $port]] $port
}
set driven [early_port_arrivals $data_ports]
set early [derate early]
set out [open $::env(VIEW_LIB).drives w]
puts $out [join {port lib_cell pin from_pin input_transition_rise input_transition_fall drive_rise drive_fall} \t]
set written 0
foreach port $data_ports {
    set name [get_full_name $port]
    set delays {}
    foreach edge {rise fall} {
        set before [dict get $undriven $name $edge]
        set after [dict get $driven $name $edge]
        lappend delays [expr {$before eq "" || $after eq "" ? "" : [format %.4f [expr {($after - $before) / $early}]]}]
    }
    if {"" in $delays} {
        continue
    }
    set options [dict get $drive_of $name]
    puts $out [join [list $name [option $options -lib_cell ""] [option $options -pin ""] [option $options -from_pin ""] \
        [option $options -input_transition_rise 0] [option $options -input_transition_fall 0] {*}$delays] \t]
    incr written
}
close $out
puts "early drive delays of $written of [llength $data_ports] driven data inputs, undone by the early derate $early"
