# FROZEN DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_SCRIPTS)/netlist_patch.tcl

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::fill_masters}
}

# SNAPSHOTS
# Every cell but fill as it stands, and the pins of every signal net. The frozen state
# gives the figures, and the state at the last detailed route tells what an edit changed.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {![is_fill $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        }
    }
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    list $cells $pins
}
lassign [snapshot] frozen frozen_pins
set routed $frozen
set routed_pins $frozen_pins
set frozen_fill [llength [lmap inst [$block getInsts] {expr {[is_fill $inst] ? $inst : [continue]}}]]

proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::routed $name]} {
        return 0
    }
    lassign [dict get $::routed $name] master x y orient
    expr {[[$inst getMaster] getName] eq $master && [$inst getOrigin] eq [list $x $y] && [$inst getOrient] eq $orient}
}

# A net is routed again when its pins differ or one of its cells is new, moved or resized.
proc touched_nets {} {
    set touched {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {![unchanged [$iterm getInst]]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

# Unchanged cells are locked while the new and resized ones are legalized, then placed
# again, so that later steps may size them.
proc place_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set rerouted [dict create]
proc drop_wires {} {
    set count 0
    foreach net [touched_nets] {
        dict set ::rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "ECO: wires of $count nets taken up"
}

proc route {report} {
    detailed_route -output_drc $::env(REPORTS_DIR)/$report -verbose 1
    lassign [snapshot] ::routed ::routed_pins
}

# TIMING
# Parasitics are extracted and read back from SPEF at both corners, as the final report
# does, because the router's extraction taken in place left setup 100 ps optimistic.
# Setup is read at the slow corner and hold at the fast one.
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
    }
}
proc slack {when} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps" $when $setup $hold]
    list $setup $hold
}
extract
lassign [slack "frozen lane"] frozen_setup frozen_hold

# PATCH
remove_fillers
global_route -start_incremental
lassign [eco::patch $block $::env(ECO_NETLIST) $::env(ECO_FREE_PORTS) $::env(ECO_INVERTER)] added removed registers
global_connect
place_changed
drop_wires
global_route -end_incremental
route eco_route_drc.rpt

# REPAIR
# Only where the routed patch misses. The margins are the frozen flow's, or the frozen
# lane's own slack where that is less, so that no path that the ECO left alone is
# repaired. The repair's nets are routed again like the patch's.
extract
lassign [slack "patched and routed"] patched_setup patched_hold
set setup_target [expr {min($::env(SETUP_SLACK_MARGIN), $frozen_setup)}]
set hold_target [expr {min($::env(HOLD_SLACK_MARGIN), $frozen_hold)}]
set repairs {}
if {$patched_setup < $setup_target} {
    lappend repairs -setup
}
if {$patched_hold < $hold_target} {
    lappend repairs -hold
}
if {[llength $repairs] > 0} {
    global_route -start_incremental
    repair_timing {*}$repairs -setup_margin $setup_target -hold_margin $hold_target -verbose
    place_changed
    drop_wires
    global_route -end_incremental
    route eco_repair_drc.rpt
    extract
    lassign [slack "repaired"] repaired_setup repaired_hold
}
if {![design_is_routed]} {
    utl::error FLW 920 "the ECO leaves nets unrouted"
}

# FILL
filler_placement $fill_masters
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# FIGURES
# Every frozen cell but fill counts towards the unmoved share, taps and SRAMs too. Fill
# is counted apart.
set moved 0
set resized 0
set gone 0
foreach {name state} $frozen {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr gone
        continue
    }
    lassign $state master x y orient
    if {[$inst getOrigin] ne [list $x $y] || [$inst getOrient] ne $orient} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set new 0
set final_fill 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        incr final_fill
    } elseif {![dict exists $frozen [$inst getName]]} {
        incr new
    }
}
set total [dict size $frozen]
set report [open $::env(ECO_REPORT) w]
puts $report "ECO of the routed lane"
puts $report [format "%-34s %8s" "registers patched" [llength $registers]]
puts $report [format "%-34s %8d" "frozen cells, fill aside" $total]
puts $report [format "%-34s %8d" "cells added" $new]
puts $report [format "%-34s %8d" "cells removed" $gone]
puts $report [format "%-34s %8d" "cells resized" $resized]
puts $report [format "%-34s %8d" "cells moved" $moved]
puts $report [format "%-34s %8.2f%%" "unmoved share" [expr {100.0 * ($total - $moved - $gone) / $total}]]
puts $report [format "%-34s %8d" "nets with wires taken up" [dict size $rerouted]]
puts $report [format "%-34s %8d" "fill cells, frozen" $frozen_fill]
puts $report [format "%-34s %8d" "fill cells, after the ECO" $final_fill]
puts $report [format "%-34s %8.1f ps" "setup, frozen lane" $frozen_setup]
puts $report [format "%-34s %8.1f ps" "hold, frozen lane" $frozen_hold]
puts $report [format "%-34s %8.1f ps" "setup, patched and routed" $patched_setup]
puts $report [format "%-34s %8.1f ps" "hold, patched and routed" $patched_hold]
if {[llength $repairs] > 0} {
    puts $report [format "%-34s %8s" "repair" [join $repairs]]
    puts $report [format "%-34s %8.1f ps" "setup, repaired" $repaired_setup]
    puts $report [format "%-34s %8.1f ps" "hold, repaired" $repaired_hold]
}
close $report
puts [exec cat $::env(ECO_REPORT)]
