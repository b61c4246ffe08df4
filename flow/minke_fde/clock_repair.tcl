set block [ord::get_db_block]

# REFERENCE SRAM CLOCKS
# Each reference SRAM gets a leaf of its own beside the leaf of the nearest register that
# the tree clocks from the SRAM's clock port through buffers alone: a buffer of that
# leaf's cell, driven by the same net, so the SRAM is clocked with the registers beside
# it. Its clock pin is some forty times a flop's, which would slow the edge of a shared
# leaf past the clock slew limit.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return $master
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

foreach {iterm net} $::reference_clocks {
    set port [[lindex [$net getBTerms] 0] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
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
        if {[clock_source [$clock getNet]] ne $port} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        utl::error FLW 941 "no register on $port near [[$iterm getInst] getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer ""
    foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} {
            set leaf_buffer [$other getInst]
        }
    }
    set parent ""
    foreach other [$leaf_buffer getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            set parent [$other getNet]
        }
    }
    set sram [$iterm getInst]
    $iterm connect $parent
    set micron [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [get_lib_cells */[[$leaf_buffer getMaster] getName]] \
        -load_pins [get_pins "[$sram getName]/clk"] \
        -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram]
    puts [format "Clock pin of %s on a leaf of its own from %s, beside the leaf of %s, %.1f um away" \
        [$sram getName] [$parent getName] [$best getName] [expr {$best_distance / double($micron)}]]
}

# AXI CLOCK DELAY
# The two clocks are timed as one synchronous pair, but the core tree is balanced to the
# lanes' internal registers and is far longer than the register file's. Buffers of the
# tree's own root cell are added at the axi_clk port, one at a time, until the mean
# arrival at axi_clk's registers at the slow corner is within half a buffer of clk's.
# The scan enable stays free and timed, as in the rest of the flow. A case analysis from
# a plain read would stay in the written constraints, and repair would then pass over
# the enable's tree.
set ::clock_tree_built 1
set ::env(FLOW_SCAN_EN_FREE) 1
source $::env(TOP_SDC)
unset ::env(FLOW_SCAN_EN_FREE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port [$block findBTerm axi_clk]
set root [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set root_cell ""
foreach iterm [$root getITerms] {
    set root_cell [[[$iterm getInst] getMaster] getName]
}
set micron [$block getDbUnitsPerMicron]
set added 0
set step 0.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
puts [format "Clock arrival gap, clk less axi_clk, at slow: %.1f ps" $gap]
while {$added < $::env(TOP_AXI_CLOCK_BUFFERS) && $gap > $step / 2} {
    set location [list [expr {double($port_x) / $micron}] [expr {double($port_y) / $micron + 1.0 + 0.5 * $added}]]
    insert_buffer -buffer_cell [get_lib_cells */$root_cell] -net $root -location $location \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    set root [$port getNet]
    incr added
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    set step [expr {$gap - $next}]
    set gap $next
}
puts [format "AXI clock delay: %d buffers of %s, gap %.1f ps at slow, %.1f ps at fast" $added $root_cell $gap \
    [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast]}]]

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port delays count from
# the mean clock arrival of the top's registers. The scan enable stays free and timed,
# as in the rest of the flow.
set ::env(FLOW_SCAN_EN_FREE) 1
source $::env(TOP_SDC)
unset ::env(FLOW_SCAN_EN_FREE)
set_propagated_clock [all_clocks]

# BALANCE
# The lanes' registers are clocked at the lane's clock pin plus the lane's own insertion
# delay, which the tree builder takes from the lane's timing view.
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "Mean clock arrival at the top's registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fde_lane" *] -filter "name == clk"] {
    puts "Clock arrival at [get_full_name $pin]: [get_property $pin arrival_max_rise]"
}

# INPUT PORT HOLD
# Hold from an input port counts from the mean clock arrival, and routing took up to
# 16 ps from those paths after they were repaired to the common margin. Registers that
# capture an input port within a few gates get TOP_PORT_HOLD_MARGIN more hold
# uncertainty, in the flow's constraints only. Sign-off reads the committed ones. The
# clocks and the scan enable, which reaches every register, are left out.
set skipped_ports {clk axi_clk scan_en}
set port_clock_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                } elseif {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend port_clock_pins [get_pins "[$inst getName]/CLK"]
                    }
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
}
set port_clock_pins [lsort -unique $port_clock_pins]
puts "Input port registers: [llength $port_clock_pins]"
set_clock_uncertainty -hold [expr {8.0 + $::env(TOP_PORT_HOLD_MARGIN)}] $port_clock_pins

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
