# SPANS
proc report_spans {title} {
    foreach scene {slow fast} {
        lassign [lane_band $scene] low high
        set line [format "%s, %s: lanes %.1f to %.1f ps" $title $scene $low $high]
        foreach kind {register spare sram} {
            set pins {}
            foreach sink [top_sinks clk] {
                if {[lindex $sink 1] eq $kind} {
                    lappend pins [lindex $sink 0]
                }
            }
            if {[llength $pins] > 0} {
                append line [format ", %ss %.1f to %.1f ps" $kind {*}[pins_span $pins $scene]]
            }
        }
        puts $line
    }
}

# SCENE WEIGHTS
# The room of a top sink at a scene is half the lanes' band less a median register's own
# spread, plus the check's tolerance. A miss is weighed by the slow corner's room over
# the scene's.
proc weigh_scenes {} {
    set ::scene_weights {}
    foreach scene {slow fast} tolerance $::env(TOP_CLOCK_BAND_TOLERANCE) {
        lassign [lane_band $scene] low high
        set spread [median [lmap pin [top_registers clk] {expr {-[tcl::mathop::- {*}[edge_arrival $pin $scene]]}}]]
        dict set rooms $scene [expr {($high - $low - $spread) / 2.0 + $tolerance}]
    }
    foreach scene {slow fast} {
        dict set ::scene_weights $scene [expr {[dict get $rooms slow] / [dict get $rooms $scene]}]
    }
    puts [format "Room of a top sink: %.1f ps at slow, %.1f ps at fast" [dict get $rooms slow] [dict get $rooms fast]]
}

# AIMS
# Each clock's aim at a scene is the arrival of its median register.
proc clock_aims {} {
    set aims {}
    foreach clock {clk axi_clk} {
        foreach scene {slow fast} {
            dict set aims $clock $scene [median [lmap pin [top_registers $clock] {edge_middle $pin $scene}]]
        }
        puts [format "Clock aim of %s: %.1f ps at slow, %.1f ps at fast" $clock \
            [dict get $aims $clock slow] [dict get $aims $clock fast]]
    }
    return $aims
}

# BRANCHES
# Every buffer of the clk tree, from the port down and behind clock gates too, that
# clocks registers or spare flops and no lane, with the earliest and latest of them at
# the slow corner, nearest the port first.
proc branch_buffers {net depth} {
    set found {}
    set registers {}
    set lanes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] && [[$iterm getMTerm] getName] eq "clk" && ![string match fakeram* [$master getName]]} {
            incr lanes
        } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
            set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            lassign [branch_buffers [$output getNet] [expr {$depth + 1}]] below below_registers below_lanes
            lappend found {*}$below
            lappend registers {*}$below_registers
            incr lanes $below_lanes
            if {[string match BUF* [$master getName]] && !$below_lanes && [llength $below_registers] > 0} {
                lappend found [list $depth [$inst getName] $below_registers]
            }
        } elseif {[$master isSequential]} {
            lappend registers [iterm_pin $iterm]
        }
    }
    return [list $found $registers $lanes]
}

proc tree_branches {} {
    set branches {}
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    foreach entry [lsort -integer -index 0 [lindex [branch_buffers $port_net 0] 0]] {
        lassign $entry depth name pins
        set ranked [lsort -real -index 0 [lmap pin $pins {list [edge_middle $pin slow] $pin}]]
        lappend branches [list $name [list [lindex $ranked 0 1] [lindex $ranked end 1]]]
    }
    return $branches
}

proc leaf_score {pins limit miss} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [lindex [rise_slew $pin slow] 1])}]
    }
    return [expr {$miss + 10.0 * max(0.0, $slew - $limit)}]
}

# Each branch whose span lies more than TOP_BRANCH_TOLERANCE from the aim takes the cell
# that brings it nearest, with no sink edge slower than the limit, in two rounds.
proc trim_branches {branches aims slew_limit} {
    set trimmed {}
    foreach round {1 2} {
        foreach entry $branches {
            lassign $entry name probe
            set miss [scene_miss [list pins_middle $probe] $aims]
            if {$miss <= $::env(TOP_BRANCH_TOLERANCE)} {
                continue
            }
            set buffer [get_cells $name]
            set cell [get_name [get_lib_cells -of_objects $buffer]]
            set held [[[ord::get_db_block] findInst $name] isDoNotTouch]
            if {$held} {
                unset_dont_touch $buffer
            }
            lassign [best_cell $buffer [list pins_middle $probe] $aims [list leaf_score $probe $slew_limit]] best next figure
            if {$figure >= $miss} {
                replace_cell $buffer [get_lib_cells */$cell]
            } else {
                dict set trimmed $name [list $cell $best $miss $next]
            }
            if {$held} {
                set_dont_touch $buffer
            }
        }
    }
    dict for {name result} $trimmed {
        puts [format "Branch %s from %s to %s, %.1f to %.1f ps off" $name {*}$result]
    }
}

# LANES
proc lanes_middle {pins scene} {
    set low {}
    set high {}
    foreach pin $pins {
        lassign [lane_span $pin $scene] early late
        lappend low $early
        lappend high $late
    }
    return [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
}

# The driver of each group of lane clock pins takes the cell, and where that is not
# enough and a buffer may be added, a buffer at the pins takes its cell too, that bring
# the lanes' band nearest the aims. A buffer adds 15 ps or more at the slow corner, too
# coarse alone for a shift of 5 to 10 ps.
proc size_lane_drivers {aims may_add} {
    set block [ord::get_db_block]
    set drivers {}
    foreach pin [lane_pins] {
        dict lappend drivers [get_full_name [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]] $pin
    }
    dict for {name pins} $drivers {
        set driver [get_cells $name]
        if {[[$block findInst $name] isDoNotTouch]} {
            unset_dont_touch $driver
        }
        set measure [list lanes_middle $pins]
        set before [scene_miss $measure $aims]
        set cell [get_name [get_lib_cells -of_objects $driver]]
        lassign [best_cell $driver $measure $aims] best miss
        set choice [list $best]
        if {$may_add && $miss > $::env(TOP_BRANCH_TOLERANCE)} {
            set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(TOP_CLOCK_BUFFER_CELLS) 0]] \
                -load_pins $pins -location [beside [$block findInst $name]] -buffer_name clkbuf_lane -net_name clknet_lane]
            lassign [best_cells [list $driver $buffer] [list $::env(TOP_CLOCK_BUFFER_CELLS) $::env(TOP_CLOCK_BUFFER_CELLS)] \
                $measure $aims] cells next
            if {$next < $miss} {
                set miss $next
                set choice $cells
                set_dont_touch $buffer
            } else {
                remove_buffers [list $buffer]
                replace_cell $driver [get_lib_cells */$best]
            }
        }
        if {$miss >= $before} {
            replace_cell $driver [get_lib_cells */$cell]
            set choice [list $cell]
            set miss $before
        }
        set_dont_touch $driver
        puts [format "Lane clock delay at %s: %s on %s, %.1f ps off" [join [lmap pin $pins {get_full_name $pin}] " and "] \
            [join $choice " and a buffer of "] $name $miss]
    }
}
