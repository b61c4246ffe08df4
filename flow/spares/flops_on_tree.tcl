# SPARE FLOPS ON THE TREE
# Each spare flop joins the leaf of its own clock whose buffer stands nearest, on the
# functional tree: a net that the clock port reaches through buffers alone and that
# clocks registers. Gated branches are left out.
global spare_flop_clocks
set block [ord::get_db_block]

proc clock_leaves {port_net} {
    set leaves {}
    set nets [list $port_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    continue
                }
                if {[$master isSequential]} {
                    incr registers
                } elseif {[string match BUF* [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            if {$registers > 0 && $net ne $port_net} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set box [[$iterm getInst] getBBox]
                        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
        set nets $next
    }
    return $leaves
}

set leaves_of {}
set joined 0
foreach {name clock_net} $spare_flop_clocks {
    if {![dict exists $leaves_of $clock_net]} {
        set leaves [clock_leaves [$block findNet $clock_net]]
        if {[llength $leaves] == 0} {
            utl::error FLW 975 "no leaf of the tree of $clock_net for the spare flops"
        }
        dict set leaves_of $clock_net $leaves
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf [dict get $leaves_of $clock_net] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    [$inst findITerm $::env(SPARE_CLOCK_PIN)] connect [lindex $best 1]
    incr joined
}
puts "Spare flops joined to the nearest leaf of their clock's tree: $joined"
