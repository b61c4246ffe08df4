# HOLD TAKE-BACK
# Global route's hold repair follows its setup repair, and on the input port paths it
# can leave far more hold than its aim, which at 800 ps is setup that those paths lack.
# A hold buffer in the logic between a listed port and its registers is removed where
# the paths through it miss the setup aim and still keep the hold aim without it. Rounds
# repeat on fresh timing, taking at most one buffer from each port's logic a round, until
# no buffer qualifies.
set setup_aim $::env(TOP_TAKEBACK_SETUP_AIM)
set hold_aim $::env(TOP_TAKEBACK_HOLD_AIM)
set block [ord::get_db_block]

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The buffers in the logic that a port drives, up to the registers, nearest first.
proc port_buffers {port} {
    set found {}
    set seen [dict create]
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach inst [net_loads $net] {
                set master [$inst getMaster]
                if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isBlock]
                    || [string match ICG* [$master getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[string match BUF* [$master getName]]} {
                    lappend found $inst
                }
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            }
        }
        set nets $next
    }
    return $found
}

# The larger of the rise and fall delays of a buffer at the early corner.
proc early_delay {name} {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    return [expr {max($rise, $fall)}]
}

set ports {}
foreach pattern $::env(TOP_TAKEBACK_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend ports $bterm
        }
    }
}
if {[llength $ports] == 0} {
    utl::error FLW 961 "hold take-back: no port matches $::env(TOP_TAKEBACK_PORTS)"
}

set removed 0
set lost_hold 0.0
for {set round 1} {$round <= 32} {incr round} {
    set chosen {}
    foreach port $ports {
        foreach inst [port_buffers $port] {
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
                puts [format "Hold take-back round %d: %s on %s, setup %.1f ps, hold %.1f ps, early delay %.1f ps" \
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
puts [format "Hold take-back: %d hold buffers removed on %d ports, %.1f ps of early delay, in %d rounds" \
    $removed [llength $ports] $lost_hold [expr {$round - 1}]]

if {$removed > 0} {
    write_guides $::env(RESULTS_DIR)/route.guide
}
