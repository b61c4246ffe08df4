# A spare flop of each clock joins the end of a chain of its own clock, as a change in the
# metal stitches a used spare: a clk spare after chain 16's last flop and an axi_clk spare
# after chain 18's. Each takes the scan enable of the flop it follows.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc tied {iterm} {
    set driver [driver_of [$iterm getNet]]
    return [expr {$driver ne "NULL" && [string match {TIE*} [[[$driver getInst] getMaster] getName]]}]
}

proc stitch {block chain pattern} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set last [$port getNet]

    # LAST FLOP
    # Followed back from the port through buffers and inverters.
    set net $last
    set flop "NULL"
    for {set depth 0} {$depth < 8 && $flop eq "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {SDF*} $master]} {
            set flop $inst
        } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$flop eq "NULL"} {
        error "the last flop of chain $chain was not found"
    }

    # NEAREST IDLE SPARE
    set x [[$flop getBBox] xMin]
    set y [[$flop getBBox] yMin]
    set spare "NULL"
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]] || ![tied [$inst findITerm SE]]} {
            continue
        }
        set distance [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
        if {$spare eq "NULL" || $distance < $nearest} {
            set spare $inst
            set nearest $distance
        }
    }
    if {$spare eq "NULL"} {
        error "no idle spare flop matches $pattern"
    }

    # STITCH
    set scan_input [$spare findITerm SI]
    $scan_input disconnect
    $scan_input connect $last
    set enable [$spare findITerm SE]
    $enable disconnect
    $enable connect [[$flop findITerm SE] getNet]
    set output [odb::dbNet_create $block "spare_case_scan_out_$chain"]
    [$spare findITerm QN] connect $output
    $port disconnect
    $port connect $output
    puts "Spare [$spare getName] stitched after [$flop getName] at the end of chain $chain"
}

stitch $block 16 {^spare_[0-9]+_clk_flop_[0-9]+$}
stitch $block 18 {^spare_[0-9]+_axi_clk_flop_[0-9]+$}
