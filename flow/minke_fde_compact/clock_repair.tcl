source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_band.tcl
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_taps.tcl
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_balance.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_spans "Clock spans as built"

# SCENE WEIGHTS
# A top sink has less room in the lanes' band at the fast corner than at the slow one, so
# a miss is weighed by the room at each corner.
weigh_scenes

# AIMS
# Each clock's aim at a scene is the arrival of its median register, as built.
set aims [clock_aims]

# TREE BRANCHES
# The tree leaves the top's registers over some 20 ps at the slow corner, a few branches
# early at one corner and late at the other. Each buffer of the tree, from the port down
# and behind clock gates too, whose registers' span lies more than TOP_BRANCH_TOLERANCE
# from the aim takes the cell that brings it nearest, with no register edge slower than
# TOP_CLOCK_SINK_SLEW. A branch is timed at its earliest and latest register or spare
# flop as built. Buffers that also clock a lane are left as they are. The pass is made
# twice, since a new cell loads its parent net, and again after the joins.
set slew_limit $::env(TOP_CLOCK_SINK_SLEW)
set branches [tree_branches]
trim_branches $branches [dict get $aims clk] $slew_limit
report_spans "Clock spans after the branches"

# BRANCHES TAPPED AGAIN
# The tree builder puts a clock gate in the place of a leaf buffer, so the gate's own
# leaves come a stage after the others (u_collect.u_gate_nvar, 13 ps at the slow corner),
# and a few leaves stay early at one corner and late at the other, which no cell mends.
# Each gate whose registers lie more than TOP_BRANCH_TOLERANCE from the aim, and each tree
# buffer left more than TOP_RETAP_TOLERANCE off by the trim, joins the tree again through
# a tap buffer, as a reference SRAM's gate does, where that brings its registers nearer.
foreach clock {clk axi_clk} {
    record_origins [buffer_tree_nets [[$block findBTerm $clock] getNet]]
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set clock [tree_port $net]
    set output [$gate findITerm GCLK]
    if {$clock eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set pins [branch_registers [$output getNet]]
    if {[llength $pins] == 0} {
        continue
    }
    set ranked [lsort -real -index 0 [lmap pin $pins {list [edge_middle $pin slow] $pin}]]
    set probe [list [lindex $ranked 0 1] [lindex $ranked end 1]]
    if {[scene_miss [list pins_middle $probe] [dict get $aims $clock]] > $::env(TOP_BRANCH_TOLERANCE)} {
        retap $gate $iterm $probe [dict get $aims $clock] $slew_limit
    }
}
foreach entry $branches {
    lassign $entry name probe
    if {[scene_miss [list pins_middle $probe] [dict get $aims clk]] > $::env(TOP_RETAP_TOLERANCE)} {
        set inst [$block findInst $name]
        retap $inst [$inst findITerm A] $probe [dict get $aims clk] $slew_limit
    }
}
report_spans "Clock spans after the taps again"

# TAPS
# The reference SRAMs' gates join the tree on the nets that the clock port reaches
# through buffers alone.
set tree_nets {}
foreach clock {clk axi_clk} {
    dict set tree_nets $clock [buffer_tree_nets [[$block findBTerm $clock] getNet]]
    record_origins [dict get $tree_nets $clock]
}

# REFERENCE SRAM CLOCK GATES
# Each gate stays beside its SRAM and drives the macro through a leaf buffer of its own.
# Its clock input joins the tree through a tap buffer, as a tapped branch does, the tap
# and the cells of the tap and the leaf chosen by the macro pin's arrival, with its edge
# no slower than TOP_CLOCK_SINK_SLEW. The macro pin is some forty times a flop's, so the
# leaf's cell moves the pin by more than the tap's. Release 1.3's gate stood on the net
# above the nearest register's leaf with a copy of that leaf's buffer, and its macro came
# 15 to 30 ps after that register.
foreach {sram iterm net} $::reference_gates {
    set gate [$iterm getInst]
    set clock [[lindex [$net getBTerms] 0] getName]
    set macro_pin [get_pins "[$sram getName]/clk"]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set leaf [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(TOP_CLOCK_BUFFER_CELLS) 0]] \
        -load_pins $macro_pin -location [micron_location $pin_x $pin_y] -buffer_name clkbuf_sram -net_name clknet_sram]
    set box [$gate getBBox]
    lassign [tap_join gate $iterm [list $macro_pin] [dict get $aims $clock] [dict get $tree_nets $clock] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 3 $slew_limit \
        [list $leaf] [list $::env(TOP_SRAM_LEAF_CELLS)]] miss score added joined
    foreach buffer [concat $added [list $leaf]] {
        set_dont_touch $buffer
    }
    puts [format "Clock gate %s of %s on %s, leaf %s, at %.1f/%.1f ps slow, %.1f/%.1f ps fast" \
        [$gate getName] [$sram getName] $joined [get_name [get_lib_cells -of_objects $leaf]] \
        {*}[edge_arrival $macro_pin slow] {*}[edge_arrival $macro_pin fast]]
}

trim_branches $branches [dict get $aims clk] $slew_limit
report_spans "Clock spans after the joins"

# LANE CLOCK DELAY
# The lanes' band is moved onto the middle of the span of the top's registers at both
# corners by the cell of each lane clock driver, with a buffer at the lanes' pins where
# that is not enough.
foreach scene {slow fast} {
    dict set lane_aims $scene [pins_middle [top_registers clk] $scene]
}
size_lane_drivers $lane_aims 1
report_spans "Clock spans after the lane delay"

# RELEASE 1.0 REPAIR
# The rest of the repair is release 1.0's: the AXI clock delay, the port budgets, the
# balance and the hold margin at input ports. Its own SRAM step has nothing left to move.
set ::reference_clocks {}
source $::env(TOP_FLOW_SCRIPTS)/clock_repair.tcl

# SCAN OUTPUT MARGIN
# As in the spares top, by this top's own reference difference.
set scan_outputs [get_ports {scan_out[*]}]
set scan_outputs [lsearch -all -inline -not -exact $scan_outputs [get_ports {scan_out[18]}]]
set_output_delay {*}[at_mean_arrival clk] -max [expr {400.0 + $::env(TOP_SCAN_OUT_MARGIN)}] $scan_outputs
puts "Scan outputs with [format %.1f $::env(TOP_SCAN_OUT_MARGIN)] ps more output delay: [llength $scan_outputs]"

# CLOCK BAND CHECK
set band_report 4_cts_clock_band.rpt
set band_stop 1
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_check.tcl
