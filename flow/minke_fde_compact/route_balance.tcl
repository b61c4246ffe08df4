source $::env(MINKE_FDE_ROOT)/tools/repair_reach.tcl
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_band.tcl
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_taps.tcl
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_balance.tcl

# CLOCK BALANCE ON THE GLOBAL ROUTE
# The tree was balanced on the placement's wire estimate, and the global route of the
# compact top made the west strip's branches up to 12 ps later and the east's up to 11
# ps earlier. The design is routed once here, the branches, the reference SRAMs' leaves
# and the lanes' drivers take their cells again on the routed wires, and the flow then
# routes it anew. Only cells change.
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
estimate_parasitics -global_routing
report_spans "Clock spans on the global route"
weigh_scenes
set aims [clock_aims]
trim_branches [tree_branches] [dict get $aims clk] $::env(TOP_CLOCK_SINK_SLEW)

# Each reference SRAM's leaf and the buffer that drives its gate.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach sram [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$sram getMaster] getName]]} {
        continue
    }
    set macro_pin [get_pins "[$sram getName]/clk"]
    set leaf [net_driver [[$sram findITerm clk] getNet]]
    set gate [net_driver [[$leaf findITerm A] getNet]]
    set tap [net_driver [[$gate findITerm CLK] getNet]]
    set buffers [list [get_cells [$leaf getName]] [get_cells [$tap getName]]]
    unset_dont_touch $buffers
    lassign [best_cells $buffers [list $::env(TOP_SRAM_LEAF_CELLS) $::env(TOP_CLOCK_BUFFER_CELLS)] \
        [list pins_middle [list $macro_pin]] [dict get $aims clk] [list leaf_score [list $macro_pin] $::env(TOP_CLOCK_SINK_SLEW)]] \
        cells miss
    set_dont_touch $buffers
    puts [format "Clock leaf of %s on %s, %.1f ps off" [$sram getName] [join $cells " and "] $miss]
}

foreach scene {slow fast} {
    dict set lane_aims $scene [pins_middle [top_registers clk] $scene]
}
size_lane_drivers $lane_aims 0
report_spans "Clock spans after the balance on the global route"
