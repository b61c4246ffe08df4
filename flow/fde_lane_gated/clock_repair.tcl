# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port delays count from
# the mean clock arrival of the lane's registers. The scan enable stays free and timed,
# as in the rest of the flow.
set ::clock_tree_built 1
set ::env(FLOW_SCAN_EN_FREE) 1
source $::env(LANE_SDC)
unset ::env(FLOW_SCAN_EN_FREE)
set_propagated_clock [all_clocks]

# ECO STAGES
# Repair keeps LANE_ECO_SETUP_MARGIN of slack on the stages that the ECO changes, by a
# larger setup uncertainty at their registers. This stays in the flow's constraints
# only, and sign-off reads the committed ones.
set eco_clock_pins {}
foreach pattern $::env(LANE_ECO_STAGES) {
    foreach cell [get_cells $pattern] {
        if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    lappend eco_clock_pins $pin
                }
            }
        }
    }
}
puts "ECO stage registers: [llength $eco_clock_pins]"
set_clock_uncertainty -setup [expr {27.0 + $::env(LANE_ECO_SETUP_MARGIN)}] $eco_clock_pins

# INPUT PORT HOLD
# An input port's hold counts from the mean register clock arrival with no delay outside
# the lane, and the registers that capture ref_data sit behind the gate of cycle 4, whose
# branch arrives some 27 ps after the mean at FF. In release 1.0 repair left those paths
# at +3.5 ps. Registers that capture an input port within a few gates get
# LANE_PORT_HOLD_MARGIN more hold uncertainty, in the flow's constraints only. Sign-off
# reads the committed ones. The clock and the scan enable are left out.
set block [ord::get_db_block]
set skipped_ports {clk scan_en}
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
set_clock_uncertainty -hold [expr {8.0 + $::env(LANE_PORT_HOLD_MARGIN)}] $port_clock_pins

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
