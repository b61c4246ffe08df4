source $::env(LANE_FLOW_SCRIPTS)/clock_tree.tcl

# SRAM LEAF BUFFERS
# An ICGx1 alone gives about 330 ps of transition into the 25 fF clock pin of a macro at
# SS. Each gate gets a buffer at the pin, held as placed so that the tree builder, which
# otherwise rebuilds cells put in by hand, balances the macro behind it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        utl::error FLW 951 "clock pin of [$inst getName] is not driven by a clock gate"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {double([$box xMin]) / $micron - 1.0}]
    } else {
        set x [expr {double([$box xMax]) / $micron + 1.0}]
    }
    insert_buffer -buffer_cell [get_lib_cells */$::env(SRAM_CLOCK_BUFFER)] \
        -load_pins [get_pins "[$inst getName]/clk"] -location [list $x [expr {double($pin_y) / $micron}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
            set_dont_touch [get_nets [[$pin getNet] getName]]
        }
    }
    incr buffered
}
puts "SRAM leaf buffers: $buffered"
