# SPARE FLOPS ON THE TREE
# The spare flops of each cluster join the functional tree of their clock after it is
# built: the leaf whose buffer stands nearest drives a buffer of the same cell beside
# it, which drives the cluster's flops. A leaf is a net that the clock port reaches
# through buffers alone and that clocks registers, so gated branches are left out. A
# cluster in a margin or channel can stand far from every register. Hung on a leaf
# itself, its wire slowed that leaf's edge past the clock slew limit, and a buffer at the
# cluster on the leaf's parent net slowed the parent's other leaves.
global spare_flop_clocks
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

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
                        lappend leaves [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# CLUSTERS
set clusters {}
foreach {name clock_net} $spare_flop_clocks {
    regexp {^(spare_[0-9]+)_} $name -> cluster
    dict lappend clusters $cluster [list $name $clock_net]
}

set leaves_of {}
dict for {cluster flops} $clusters {
    set clock_net [lindex $flops 0 1]
    if {![dict exists $leaves_of $clock_net]} {
        set leaves [clock_leaves [$block findNet $clock_net]]
        if {[llength $leaves] == 0} {
            utl::error FLW 975 "no leaf of the tree of $clock_net for the spare flops"
        }
        dict set leaves_of $clock_net $leaves
    }
    set pins {}
    set x 0
    set y 0
    foreach flop $flops {
        set inst [$block findInst [lindex $flop 0]]
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins $inst
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]

    set best {}
    foreach leaf [dict get $leaves_of $clock_net] {
        lassign $leaf leaf_buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf_buffer]
        }
    }
    lassign $best distance leaf_buffer
    set leaf [[$leaf_buffer findITerm Y] getNet]
    set load_pins {}
    foreach inst $pins {
        [$inst findITerm $::env(SPARE_CLOCK_PIN)] connect $leaf
        lappend load_pins [get_pins "[$inst getName]/$::env(SPARE_CLOCK_PIN)"]
    }
    set box [$leaf_buffer getBBox]
    insert_buffer -buffer_cell [get_lib_cells */[[$leaf_buffer getMaster] getName]] -load_pins $load_pins \
        -location [list [expr {double([$box xMax]) / $micron}] [expr {double([$box yMin]) / $micron}]] \
        -buffer_name clkbuf_${cluster} -net_name clknet_${cluster}
    puts [format "Spare flops of %s on a buffer beside the leaf %s, %.1f um away" \
        $cluster [$leaf_buffer getName] [expr {$distance / double($micron)}]]
}
