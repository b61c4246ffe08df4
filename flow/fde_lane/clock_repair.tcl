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
