# TREE NETS
# The nets that a clock port reaches through buffers alone, each with the input pins of
# the tree buffers on it, beside which a tap buffer can stand without growing the net.
proc buffer_tree_nets {port_net} {
    set nets {}
    set queue [list $port_net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set anchors {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            lappend anchors $iterm
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {[llength $anchors] > 0} {
            lappend nets [list $net $anchors]
        }
    }
    return $nets
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc micron_location {x y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

proc beside {inst} {
    set box [$inst getBBox]
    return [micron_location [$box xMax] [$box yMin]]
}

# The miss of a measure against its aims: the larger of its distances at the two corners,
# each weighed by the scene's weight (the slow corner's room over the scene's).
proc scene_miss {measure aims} {
    set miss 0.0
    foreach scene {slow fast} {
        set miss [expr {max($miss, abs([{*}$measure $scene] - [dict get $aims $scene]) * [dict get $::scene_weights $scene])}]
    }
    return $miss
}

# The cells of some new clock buffers, one list of choices each, that bring a measure
# nearest its aims. The measure is a command that gives the middle of a span at a scene,
# and the score a command that turns the miss into the figure to lower, for the buffers'
# present cells. Every combination is timed.
proc best_cells {buffers choices measure aims {score ""}} {
    set combinations {{}}
    foreach list $choices {
        set next {}
        foreach combination $combinations {
            foreach cell $list {
                lappend next [concat $combination [list $cell]]
            }
        }
        set combinations $next
    }
    set best ""
    foreach combination $combinations {
        foreach buffer $buffers cell $combination {
            replace_cell $buffer [get_lib_cells */$cell]
        }
        set miss [scene_miss $measure $aims]
        set figure [expr {$score eq "" ? $miss : [{*}$score $miss]}]
        if {$best eq "" || $figure < [lindex $best 2]} {
            set best [list $combination $miss $figure]
        }
    }
    foreach buffer $buffers cell [lindex $best 0] {
        replace_cell $buffer [get_lib_cells */$cell]
    }
    return $best
}

proc best_cell {buffer measure aims {score ""}} {
    lassign [best_cells [list $buffer] [list $::env(TOP_CLOCK_BUFFER_CELLS)] $measure $aims $score] cells miss figure
    return [list [lindex $cells 0] $miss $figure]
}

# TAPS
# The taps nearest in time for a load at a point: for each tree net, the tree buffer input
# on it nearest to the point, ranked by how far its arrival, a stage delay for each cell
# behind the tap and the wire to the point fall from the aim at the slow corner. The wire
# term is the Elmore delay of a clock wire on M5 (0.0193 kohm and 0.1716 fF a micron),
# halved where a driver takes the wire. Beyond TOP_TAP_REPEATER_DISTANCE a tap is also
# tried with a driver and a repeater at the load. The taps ranked first and the two
# nearest are then timed.
proc tap_candidates {nets x y aim stages} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    foreach entry $nets {
        lassign $entry net anchors
        set best ""
        foreach iterm $anchors {
            lassign [$iterm getAvgXY] found ax ay
            set distance [expr {(abs($ax - $x) + abs($ay - $y)) / double($micron)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $iterm $distance]
            }
        }
        lassign $best iterm distance
        set start [edge_middle [iterm_pin $iterm] slow]
        foreach repeaters {0 1} {
            if {$repeaters && $distance <= $::env(TOP_TAP_REPEATER_DISTANCE)} {
                continue
            }
            set wire [expr {$repeaters ? $distance / 2.0 : $distance}]
            set guess [expr {$start + ($stages + 2 * $repeaters) * $::env(TOP_TAP_STAGE_DELAY) \
                + (1 + $repeaters) * 0.5 * 0.0193 * 0.1716 * $wire * $wire}]
            lappend ranked [list [expr {abs($guess - $aim)}] $net $iterm $distance $repeaters]
        }
    }
    set chosen [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(TOP_TAP_CANDIDATES) - 1}]]
    foreach entry [lrange [lsort -real -index 3 $ranked] 0 1] {
        if {$entry ni $chosen} {
            lappend chosen $entry
        }
    }
    return $chosen
}

# A tap buffer beside the anchor on the tap net, driving the loads, or where asked a
# driver beside it for the long wire and a repeater at the loads. The tap's cell is one
# of TOP_TAP_CELLS, whose inputs are the smallest, so that the tapped net, which may feed
# hundreds of registers, is loaded least.
proc insert_tap {name net anchor loads x y repeaters} {
    foreach iterm $loads {
        $iterm connect $net
    }
    set load_pins [lmap iterm $loads {iterm_pin $iterm}]
    set tap [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(TOP_TAP_CELLS) 0]] -load_pins $load_pins \
        -location [beside [$anchor getInst]] -buffer_name clkbuf_$name -net_name clknet_$name]
    set added [list $tap]
    if {$repeaters} {
        lappend added [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(TOP_DRIVER_CELLS) 0]] \
            -load_pins $load_pins -location [beside [$anchor getInst]] -buffer_name clkbuf_$name -net_name clknet_$name]
        lappend added [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(TOP_REPEATER_CELLS) 0]] \
            -load_pins $load_pins -location [micron_location $x $y] -buffer_name clkbuf_$name -net_name clknet_$name]
    }
    return $added
}

proc remove_tap {added loads} {
    remove_buffers [lreverse $added]
    foreach iterm $loads {
        $iterm disconnect
    }
}

# The score of a tap: its miss beyond TOP_TAP_ALLOWANCE, a tenth of the miss itself, ten
# times the anchor's delay beyond TOP_TAP_DISTURBANCE since the taps began, as the net's
# own sinks move with it, and the measured pins' edge beyond the slew limit. The origins
# of every tree buffer input are recorded before each round of taps.
set ::anchor_origins {}
proc record_origins {nets} {
    foreach entry $nets {
        foreach iterm [lindex $entry 1] {
            set pin [iterm_pin $iterm]
            foreach scene {slow fast} {
                dict set ::anchor_origins [get_full_name $pin] $scene [edge_middle $pin $scene]
            }
        }
    }
}

proc anchor_origin {anchor} {
    set name [get_full_name $anchor]
    if {![dict exists $::anchor_origins $name]} {
        foreach scene {slow fast} {
            dict set ::anchor_origins $name $scene [edge_middle $anchor $scene]
        }
    }
    return [dict get $::anchor_origins $name]
}

proc tap_score {anchor measured slew_limit miss} {
    set origin [anchor_origin $anchor]
    set moved 0.0
    foreach scene {slow fast} {
        set moved [expr {max($moved, [edge_middle $anchor $scene] - [dict get $origin $scene])}]
    }
    set slew 0.0
    foreach pin $measured {
        set slew [expr {max($slew, [lindex [rise_slew $pin slow] 1])}]
    }
    return [expr {max(0.0, $miss - $::env(TOP_TAP_ALLOWANCE)) + 0.1 * $miss \
        + 10.0 * max(0.0, $moved - $::env(TOP_TAP_DISTURBANCE)) + max(0.0, $slew - $slew_limit)}]
}

# The loads (dbITerms, off every net) join the tree at the tap and cells that bring the
# measured pins nearest their aims, with the cells of any extra buffers behind the loads
# chosen together. Returns the miss, the score, the buffers added and a description of
# the tap.
proc tap_join {name loads measured aims nets x y stages slew_limit {extras {}} {extra_choices {}}} {
    set best ""
    foreach candidate [tap_candidates $nets $x $y [dict get $aims slow] $stages] {
        lassign $candidate guess net anchor distance repeaters
        set anchor_pin [iterm_pin $anchor]
        set added [insert_tap $name $net $anchor $loads $x $y $repeaters]
        set choices [list $::env(TOP_TAP_CELLS)]
        if {$repeaters} {
            lappend choices $::env(TOP_DRIVER_CELLS) $::env(TOP_REPEATER_CELLS)
        }
        lassign [best_cells [concat $added $extras] [concat $choices $extra_choices] [list pins_middle $measured] $aims \
            [list tap_score $anchor_pin $measured $slew_limit]] cells miss score
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $miss $score $net $anchor $distance $repeaters $cells]
        }
        remove_tap $added $loads
    }
    lassign $best miss score net anchor distance repeaters cells
    set added [insert_tap $name $net $anchor $loads $x $y $repeaters]
    foreach buffer [concat $added $extras] cell $cells {
        replace_cell $buffer [get_lib_cells */$cell]
    }
    set text [format "%s from %s beside %s, %.1f um, %.1f ps off, score %.1f" [join $cells " and "] [$net getName] \
        [[$anchor getInst] getName] $distance $miss $score]
    return [list $miss $score $added $text]
}

# BRANCHES TAPPED AGAIN
# The registers behind a net, through buffers, and the clock port that drives a net
# through buffers and clock gates.
proc branch_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[branch_registers [$output getNet]]
                }
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [iterm_pin $iterm]
        }
    }
    return $pins
}

proc tree_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A branch's input (a dbITerm) leaves its net and joins the tree again through a tap, or
# goes back where the tap brings its registers no nearer the aim.
proc retap {inst input probe aims slew_limit} {
    set block [ord::get_db_block]
    set net [$input getNet]
    set clock [tree_port $net]
    set miss [scene_miss [list pins_middle $probe] $aims]
    $input disconnect
    set box [$inst getBBox]
    lassign [tap_join branch $input $probe $aims [buffer_tree_nets [[$block findBTerm $clock] getNet]] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 2 $slew_limit] \
        next score added joined
    if {$next >= $miss} {
        remove_tap $added [list $input]
        $input connect $net
        puts [format "Branch %s stays on %s, %.1f ps off" [$inst getName] [$net getName] $miss]
        return
    }
    foreach buffer $added {
        set_dont_touch $buffer
    }
    puts [format "Branch %s, %.1f ps off, on %s" [$inst getName] $miss $joined]
}
