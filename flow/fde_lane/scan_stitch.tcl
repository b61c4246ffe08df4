set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains 4
set band [expr {round(2.16 * $micron)}]

# SCAN FLOPS BY QUERY
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 851 "only $count scan flops"
}

# CHAIN ORDER
# Four vertical strips of equal count, strip k for chain k. A chain climbs the west half
# of its strip and comes down the east half, snaking across bands of 2.16 um, so it
# starts and ends near its pins on the south edge. The scan flops have only QN, so every
# link inverts.
proc snake {flops band descending} {
    set ranked [lmap flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        set along [expr {($row % 2) ? -$x : $x}]
        list [expr {$descending ? -$row : $row}] [expr {$descending ? -$along : $along}] $inst
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}
}

set by_x [lsort -integer -index 0 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend orders [concat [snake $west $band 0] [snake $east $band 1]]
}

# STITCH
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 852 "no port $name"
    }
    return $bterm
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    set scan_in [port_net $block "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    [[lindex $order 0] findITerm SI] connect $net

    for {set link 1} {$link < [llength $order]} {incr link} {
        set previous [[[lindex $order [expr {$link - 1}]] findITerm QN] getNet]
        [[lindex $order $link] findITerm SI] connect $previous
    }

    # The RTL ties the scan output low. Its tie cell goes with the old net.
    set scan_out [port_net $block "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [[[lindex $order end] findITerm QN] getNet]
    if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[llength [lmap other [$driver getITerms] {expr {[$other getNet] ne "NULL" && [$other getNet] ne $tied && [[$other getNet] getSigType] eq "SIGNAL" ? $other : [continue]}}]] == 0} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    puts "Scan chain $chain: [llength $order] flops"
}
