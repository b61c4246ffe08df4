# VT RECOVERY
# The repair swaps cells to SLVT on every path that it finds short, from the floorplan
# on, and many of those paths have slack to spare once the design is routed. Each SLVT
# cell goes back to its LVT twin, most slack first, where the setup slack through it
# stays above VT_RECOVERY_MARGIN and no other cell of the level then misses that margin.
# The twins share the footprint and pins, so no wire moves.
set margin $::env(VT_RECOVERY_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]

proc count_slvt {block} {
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

# Clock tree cells keep their flavour, so that the tree's balance stays as built.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Worst setup slack through any output of an instance.
proc instance_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

lassign [count_slvt $block] slvt_before cells
set start_slack [worst_slack -max]
set floor [expr {min($margin, $start_slack)}]

set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $name] || [$inst isDoNotTouch] || [drives_clock $inst]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-2]L]
    if {$twin eq "NULL"} {
        continue
    }
    set slack [instance_slack $inst]
    if {$slack > $margin} {
        lappend candidates [list $slack $inst $twin]
    }
}

set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst twin
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[instance_slack $inst] < $margin || [worst_slack -max] < $floor} {
        $inst swapMaster $master
    } else {
        incr swapped
    }
}

lassign [count_slvt $block] slvt_after cells
puts [format "Vt recovery: %d of %d SLVT cells back to LVT, SLVT %d of %d cells (%.1f%%) from %d (%.1f%%), worst setup %.1f ps from %.1f ps" \
    $swapped [llength $candidates] $slvt_after $cells [expr {100.0 * $slvt_after / $cells}] \
    $slvt_before [expr {100.0 * $slvt_before / $cells}] [worst_slack -max] $start_slack]
