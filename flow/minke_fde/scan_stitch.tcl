# The top's own scan flops are stitched into three chains by location, after the first
# global placement: chains 16 and 17 on clk, the west and the east half of its flops by
# count, and chain 18 on axi_clk. No chain mixes the two clocks, so none needs a lockup
# latch. Each chain starts at the flop nearest its scan input pin and then always takes
# the nearest flop not yet linked. The lanes' chains 0 to 15 run from the top's ports
# straight through the lanes and are left as the netlist has them. ASAP7 scan flops have
# only QN, so every link inverts; the shift simulation accounts for it.

set block [ord::get_db_block]
set chain_limit 700
# A level whose RTL has one more clk flop than two chains of 700 hold gives one chain
# its own limit, since its ports allow no further chain.
if {[info exists ::env(TOP_SCAN_CHAIN_LIMIT)] && $::env(TOP_SCAN_CHAIN_LIMIT) ne ""} {
    set chain_limit $::env(TOP_SCAN_CHAIN_LIMIT)
}

# CLOCK OF A FLOP
# The clock net is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {
            expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "SE" ? $pin : [continue]}
        }]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
            set iterm $clock
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY QUERY
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 951 "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port [list {*}[centre [$inst getBBox]] $inst]
}

# CHAINS
# The clk flops are split at the median x, so each of the two chains keeps to one side
# of the die.
set clk_flops [lsort -integer -index 0 [dict get $domains clk]]
set half [expr {[llength $clk_flops] / 2}]
set chains [list \
    16 [lrange $clk_flops 0 [expr {$half - 1}]] \
    17 [lrange $clk_flops $half end] \
    18 [dict get $domains axi_clk]]

proc port_of {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 952 "no port $name"
    }
    return $bterm
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A tie cell or buffer left driving nothing is removed, with the net behind it.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        set used 0
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } else {
                lappend inputs $input
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

dict for {chain flops} $chains {
    set count [llength $flops]
    if {$count == 0 || $count > $chain_limit} {
        utl::error FLW 953 "scan chain $chain would hold $count flops, the limit is $chain_limit"
    }

    # ORDER
    set scan_in [port_of $block "scan_in\[$chain\]"]
    lassign [centre [$scan_in getBBox]] x y
    set left $flops
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }

    # STITCH
    [[lindex $order 0] findITerm SI] connect [net_of $block $scan_in "scan_in\[$chain\]"]
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [net_of $block [$previous findITerm QN] "scan_link_[$previous getId]"]
        set previous $inst
    }

    # The RTL ties the scan output low. Its tie cell and buffer go with the old net.
    set scan_out [port_of $block "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [net_of $block [$previous findITerm QN] "scan_link_[$previous getId]"]
    if {$tied ne "NULL"} {
        remove_dangling $tied
    }
    puts "Scan chain $chain: $count flops"
}
