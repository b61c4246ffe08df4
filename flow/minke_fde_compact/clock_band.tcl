# CLOCK ARRIVALS
# The early and late arrival of the rising clock edge at a pin in one scene, and the
# pin's rising slew, as the timer reports them.
proc edge_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
            return [list $early $late]
        }
    }
    utl::error FLW 981 "no rising clock arrival at [get_full_name $pin] in $scene"
}

proc edge_middle {pin scene} {
    lassign [edge_arrival $pin $scene] early late
    return [expr {($early + $late) / 2.0}]
}

proc rise_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        utl::error FLW 982 "no rising slew at [get_full_name $pin] in $scene"
    }
    return [list $low $high]
}

# LANE INSERTION
# The lane's view gives the earliest early and the latest late register latency behind
# its clock pin as tables over the pin's input slew (min_clock_tree_path and
# max_clock_tree_path). The band of the lanes at a scene runs from the earliest lane pin's
# early arrival plus the first to the latest pin's late arrival plus the second, for the
# rising edge on which the lanes' registers capture.
proc lane_insertion_tables {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
        utl::error FLW 983 "no clk pin in the lane view $path"
    }
    set pin_text [string range $text [lindex $found 0] end]
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $pin_text]
        if {$at < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
                [string range $pin_text $at end] -> template values]} {
            utl::error FLW 984 "no rising $type table at the clk pin of $path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
        if {![regexp $pattern $text -> index]} {
            utl::error FLW 985 "no index for template $template in $path"
        }
        dict set tables $type [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    return $tables
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set ::lane_tables [dict create slow [lane_insertion_tables $::env(TOP_LANE_VIEW_SLOW)] \
    fast [lane_insertion_tables $::env(TOP_LANE_VIEW_FAST)]]

proc lane_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == fde_lane" *] -filter "name == clk"]
}

proc lane_span {pin scene} {
    set tables [dict get $::lane_tables $scene]
    lassign [edge_arrival $pin $scene] early late
    lassign [rise_slew $pin $scene] slew_early slew_late
    return [list [expr {$early + [table_value [dict get $tables min_clock_tree_path] $slew_early]}] \
        [expr {$late + [table_value [dict get $tables max_clock_tree_path] $slew_late]}]]
}

proc lane_band {scene} {
    set low {}
    set high {}
    foreach pin [lane_pins] {
        lassign [lane_span $pin $scene] early late
        lappend low $early
        lappend high $late
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# TOP SINKS
# The clock pins of the top's own sinks of a clock, by kind: register, spare flop or SRAM.
proc top_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {$cell eq "fde_lane" || [string match ICG* $cell]} {
            continue
        }
        if {[string match fakeram* $cell]} {
            set kind sram
        } elseif {[regexp {^spare_[0-9]+_} [get_full_name $pin]]} {
            set kind spare
        } else {
            set kind register
        }
        lappend sinks [list $pin $kind]
    }
    return $sinks
}

# The earliest early and the latest late arrival over some pins in one scene.
proc pins_span {pins scene} {
    set low {}
    set high {}
    foreach pin $pins {
        lassign [edge_arrival $pin $scene] early late
        lappend low $early
        lappend high $late
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

proc span_middle {span} {
    return [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
}

proc pins_middle {pins scene} {
    return [span_middle [pins_span $pins $scene]]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# The clock pins of the top's registers of a clock, without spare flops and SRAMs.
proc top_registers {clock} {
    set pins {}
    foreach sink [top_sinks $clock] {
        if {[lindex $sink 1] eq "register"} {
            lappend pins [lindex $sink 0]
        }
    }
    return $pins
}
