# HOLD TAKE-BACK ON OUTPUTS
# Release 1.2's take-back on the input ports runs first. Global route's hold repair also
# left hold buffers between the lanes' scan outputs and the top's scan_out ports, where
# flat timing has the setup short, so the same rule then runs on the logic that drives
# each port of TOP_TAKEBACK_OUTPUTS, back to its register or lane pin.
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_fast/hold_takeback.tcl

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# The buffers that drive a port, nearest first.
proc output_buffers {port} {
    set found {}
    set net [$port getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set inst [net_driver $net]
        if {$inst eq "NULL"} {
            break
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || ![string match BUF* [$master getName]]} {
            break
        }
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

set outputs {}
foreach pattern $::env(TOP_TAKEBACK_OUTPUTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend outputs $bterm
        }
    }
}
if {[llength $outputs] == 0} {
    utl::error FLW 962 "hold take-back: no port matches $::env(TOP_TAKEBACK_OUTPUTS)"
}

set removed 0
set lost_hold 0.0
for {set round 1} {$round <= 32} {incr round} {
    set chosen {}
    foreach port $outputs {
        foreach inst [output_buffers $port] {
            set name [$inst getName]
            if {![string match hold* $name] || [$inst isDoNotTouch]} {
                continue
            }
            set output [get_pins $name/Y]
            set setup [get_property $output slack_max]
            set hold [get_property $output slack_min]
            set delay [early_delay $name]
            if {$setup < $setup_aim && $hold - $delay >= $hold_aim} {
                lappend chosen $name
                puts [format "Output take-back round %d: %s on %s, setup %.1f ps, hold %.1f ps, early delay %.1f ps" \
                    $round $name [$port getName] $setup $hold $delay]
                set lost_hold [expr {$lost_hold + $delay}]
                break
            }
        }
    }
    if {[llength $chosen] == 0} {
        break
    }

    # An empty list would remove every buffer, so the command sees only named ones.
    global_route -start_incremental
    remove_buffers {*}$chosen
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr removed [llength $chosen]
}
puts [format "Output take-back: %d hold buffers removed on %d ports, %.1f ps of early delay, in %d rounds" \
    $removed [llength $outputs] $lost_hold [expr {$round - 1}]]

if {$removed > 0} {
    write_guides $::env(RESULTS_DIR)/route.guide
}
