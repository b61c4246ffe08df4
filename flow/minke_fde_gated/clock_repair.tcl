set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK TRACE
# The driver of a net, and the net at that driver's input where the driver is a buffer,
# an inverter or a clock gate. Tracing stops at a port or at any other cell.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_above {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
        return [[$driver findITerm CLK] getNet]
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
        return ""
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The clock port that drives a net, through buffers and inverters, and through clock
# gates only where through_gates is 1.
proc clock_port {net through_gates} {
    for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver ne "" && !$through_gates && [string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [net_above $net]
    }
    return ""
}

# REFERENCE SRAM CLOCK GATES
# Each gate's clock input joins the tree one level above the leaf of the nearest
# register that its port clocks through buffers alone. The gate then stands in the place
# of a tree buffer, and its leaf buffer, a copy of that register's leaf buffer, drives
# the macro, so the SRAM is clocked with the registers beside it. The SRAM's clock pin is
# some forty times a flop's, which would slow the edge of a shared leaf past the clock
# slew limit.
foreach {sram iterm net} $::reference_gates {
    set port [clock_port $net 1]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {[clock_port [$clock getNet] 0] ne $port} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        utl::error FLW 952 "no register on $port near [$sram getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer [net_driver $leaf]
    set parent [net_above $leaf]
    set above [net_above $parent]
    if {$above ne "" && [clock_port $above 0] eq $port} {
        set parent $above
    }
    set gate [$iterm getInst]
    $iterm connect $parent
    insert_buffer -buffer_cell [get_lib_cells */[[$leaf_buffer getMaster] getName]] \
        -load_pins [get_pins "[$sram getName]/clk"] \
        -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    set_dont_touch [get_cells [[net_driver [$pin getNet]] getName]]
    puts [format "Clock gate %s of %s on %s, above the leaf of %s, %.1f um away, through a leaf buffer %s" \
        [$gate getName] [$sram getName] [$parent getName] [$best getName] [expr {$best_distance / double($micron)}] \
        [[$leaf_buffer getMaster] getName]]
}

# RELEASE 1.0 REPAIR
# The rest of the repair is release 1.0's: the AXI clock delay, the port budgets, the
# balance and the hold margin at input ports. Its own SRAM step has nothing left to move.
set ::reference_clocks {}
source $::env(TOP_FLOW_SCRIPTS)/clock_repair.tcl
