# One timing session of the view check: a level timed flat from its netlists and
# parasitics, the top timed with the lane's view, or a view timed as a single instance,
# under one context's clock-port constraints at one corner. It writes the worst slack of
# every port and lane pin by edge, the clock arrivals at the lane clock pins and the
# register clock arrivals, one record a line, for scripts/views_check.py.

set kind $::env(VT_KIND)
set corner $::env(VT_CORNER)
set out [open $::env(VT_OUT).part w]

# LIBRARIES
foreach library [concat $::env(VT_CELL_LIBS) $::env(VT_MACRO_LIBS)] {
    read_liberty $library
}

# DESIGN AND PARASITICS
# The parasitics' instance paths assume the slash divider, so a file written with another
# one stops the session rather than leaving nets unannotated.
proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/"} {
        error "$spef uses the divider '$divider'"
    }
    read_spef {*}$args $spef
}
set lanes {}
switch $kind {
    flat {
        read_verilog $::env(VT_LANE_NETLIST)
        read_verilog $::env(VT_TOP_NETLIST)
        link_design minke_fde
        set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
        read_parasitics $::env(VT_TOP_SPEF)
        foreach lane $lanes {
            read_parasitics $::env(VT_LANE_SPEF) -path $lane
        }
    }
    top_view {
        read_verilog $::env(VT_TOP_NETLIST)
        link_design minke_fde
        set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
        read_parasitics $::env(VT_TOP_SPEF)
    }
    level {
        if {[info exists ::env(VT_DB)]} {
            read_db $::env(VT_DB)
        } else {
            read_verilog $::env(VT_NETLIST)
            link_design $::env(VT_DESIGN)
        }
        if {$::env(VT_SPEF) ne ""} {
            read_parasitics $::env(VT_SPEF)
        } else {
            estimate_parasitics -placement
        }
    }
    single {
        read_verilog $::env(VT_WRAPPER)
        link_design $::env(VT_DESIGN)
    }
    default {
        error "unknown session kind $kind"
    }
}

# CONSTRAINTS
# The context's budgets against the clock ports. Flat timing takes the lane's SRAM derates
# from the lane's constraints of the context, since only the top's file is read.
set ::clock_tree_built $::env(VT_TREE)
read_sdc $::env(VT_SDC)
if {$kind eq "flat"} {
    set lane_sdc [open $::env(VT_LANE_SDC)]
    foreach line [split [read $lane_sdc] \n] {
        if {[string match "set_timing_derate *fakeram7_256x32*" $line]} {
            eval $line
        }
    }
    close $lane_sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input}

# PATHS OF NAMED PINS
# For the record of a cause: the worst setup and hold path through each pin in VT_REPORT.
if {[info exists ::env(VT_REPORT)]} {
    foreach name $::env(VT_REPORT) {
        foreach side {max min} {
            set objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]
            report_checks -path_delay $side -through $objects -format full_clock_expanded -fields {slew cap input} -digits 2
        }
    }
}

# SLACK BY PIN AND EDGE
# An unconstrained pin reads as a very large slack, and a pin that no timing path reaches
# (a hierarchical pin on an unconnected net) as none.
proc slacks {pin} {
    lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $pin $property]
        if {$slack eq ""} {
            set slack 1e30
        }
        format %.4f $slack
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
        continue
    }
    puts $out [join [concat port [get_full_name $port] [get_property $port direction] [slacks $port]] \t]
}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set name [string range [get_full_name $pin] [string length $lane/] end]
        puts $out [join [concat lane_pin $lane $name [get_property $pin direction] [slacks $pin]] \t]
    }
}

# CLOCK ARRIVALS
# At the lane clock pins, and at every register's clock pin by clock and by group (each
# lane copy and the top's own registers, and the SRAMs of each apart). Each register
# counts midway between its early and late rising arrival, as sign-off's mean does. Clock
# gates and blocks are no registers here.
foreach lane $lanes {
    if {$kind eq "top_view"} {
        set pin [get_pins $lane/clk]
        puts $out [join [list clock_pin $lane [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]] \t]
    }
}
if {$kind eq "single"} {
    foreach pin [get_pins u_block/*] {
        if {[get_property $pin is_clock]} {
            set name [string range [get_full_name $pin] [string length u_block/] end]
            puts $out [join [list clock_pin $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]] \t]
        }
    }
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[string match ICG* $cell] || $cell in {fde_lane minke_fde}} {
            continue
        }
        set name [get_full_name $pin]
        set group top
        if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
            set group $lane
        }
        if {[string match fakeram* $cell]} {
            set group ${group}_sram
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        dict lappend arrivals $clock_name,$group [list $early $late]
    }
}
if {[info exists arrivals]} {
    dict for {key times} $arrivals {
        lassign [split $key ,] clock_name group
        set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
        set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
        set sum 0.0
        foreach time $times {
            set sum [expr {$sum + ([lindex $time 0] + [lindex $time 1]) / 2.0}]
        }
        puts $out [join [list registers $clock_name $group [llength $times] [expr {$sum / [llength $times]}] $earliest $latest] \t]
    }
}
close $out
file rename -force $::env(VT_OUT).part $::env(VT_OUT)
puts "VIEWS SESSION $kind $corner done"
