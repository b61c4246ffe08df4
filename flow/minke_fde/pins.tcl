source [file join [file dirname [info script]] geometry.tcl]

# Pins are placed after the power grid, one every TOP_PIN_TRACKS tracks, M4 on the west
# and east edges and M5 on the south edge, in a fixed order so the chip sees the same pins in every run. Each
# group is centred where its logic meets the edge: rx level with the horizontal channel,
# dec below the SRAM pin channel, AXI, clocks and scan around the vertical channel and
# eq around the east mouth of the horizontal channel. Nothing goes on the north edge.

set block $::floorplan::block

proc bit_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

# PORTS BY QUERY
# Each entry names a port or a bus, with its bits from high to low or from low to high.
proc ports_of {block entries} {
    set found {}
    foreach entry $entries {
        lassign $entry base order
        set bits [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            expr {($name eq $base || [string first "$base\[" $name] == 0) ? $name : [continue]}
        }]
        if {![llength $bits]} {
            utl::error FLW 921 "no port $base"
        }
        set bits [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits]
        if {$order eq "down"} {
            set bits [lreverse $bits]
        }
        foreach bit $bits {
            if {[[$block findBTerm $bit] getFirstPinPlacementStatus] ne "NONE"} {
                utl::error FLW 922 "port $bit is in two pin groups"
            }
        }
        lappend found {*}$bits
    }
    return $found
}

# Bus bits of bins 2 and 3 lie toward the south lanes, those of bins 0 and 1 toward the
# north lanes, and the controls between them.
proc split_bus {block name controls} {
    set bits [ports_of $block [list [list $name down]]]
    set half [expr {[llength $bits] / 2}]
    return [concat [lrange $bits 0 [expr {$half - 1}]] [ports_of $block $controls] [lrange $bits $half end]]
}

# Supply wires on a layer that come within a depth of the south edge, widened by a
# clearance, as spans of x.
proc supply_spans {layer_name depth clearance} {
    set spans {}
    foreach net [$::floorplan::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [$box yMin] < $depth} {
                    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    return $spans
}

proc place_group {names layer_name centre edge {anchor {}} {every {}}} {
    set block $::floorplan::block
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
    if {$every eq ""} {
        set every $::env(TOP_PIN_TRACKS)
    }
    set depth [::floorplan::dbu 0.192]
    set width [$layer getWidth]
    set pitch [expr {$every * ([lindex $tracks 1] - [lindex $tracks 0])}]

    # South pins stand on the M5 tracks that the grid's straps leave free, two tracks
    # clear of each strap, because the straps end just above the pins.
    if {$edge eq "south"} {
        set spans [supply_spans $layer_name [expr {2 * $depth}] [expr {2 * $pitch / $every + $width / 2}]]
        set tracks [lmap track $tracks {
            set free 1
            foreach span $spans {
                if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            expr {$free ? $track : [continue]}
        }]
    }
    if {$anchor eq ""} {
        set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
    } else {
        set first [expr {$centre - $anchor * $pitch}]
    }
    set index [expr {max(0, [lsearch -sorted -integer -bisect $tracks $first])}]
    if {$index + $every * ([llength $names] - 1) >= [llength $tracks]} {
        utl::error FLW 925 "[llength $names] pins from [lindex $names 0] do not fit on the $edge edge"
    }
    set start [lindex $tracks $index]
    foreach name $names {
        set position [lindex $tracks $index]
        switch $edge {
            south { set location [list $position 0]; set size [list $width $depth] }
            west { set location [list 0 $position]; set size [list $depth $width] }
            east { set location [list $::floorplan::die_width $position]; set size [list $depth $width] }
        }
        place_pin -pin_name $name -layer $layer_name \
            -location [lmap value $location {::floorplan::um $value}] \
            -pin_size [lmap value $size {::floorplan::um $value}] -force_to_die_boundary
        incr index $every
    }
    puts "Pins: [llength $names] on the $edge edge, $layer_name, from [::floorplan::um $start]\
        to [::floorplan::um $position] um"
}

# WEST
# The rx pins enter between the two reference SRAMs, whose M4 obstructions reach the west
# edge. The guard-interval SRAM is taller than the south lanes, so this gap is narrower
# than the horizontal channel, and the pins go on every track that keeps them a margin
# clear of both SRAMs.
set rx [split_bus $block rx_data {{rx_valid up} {rx_first up} {rx_cef up}}]
set gap_south [expr {$::floorplan::guard_y + $::floorplan::reference_height}]
set gap_north $::floorplan::cef_y
set room [expr {$gap_north - $gap_south - 2 * [::floorplan::dbu $::env(TOP_WEST_PIN_MARGIN)]}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
set every [expr {min($::env(TOP_PIN_TRACKS), $room / (([llength $rx] - 1) * $m4_pitch))}]
if {$every < 1} {
    utl::error FLW 924 "[llength $rx] rx pins do not fit between the reference SRAMs"
}
place_group $rx M4 [expr {($gap_south + $gap_north) / 2}] west {} $every

# EAST
place_group [split_bus $block eq_data {{eq_valid up} {eq_first up} {eq_nvar down}}] M4 $::floorplan::cross_y east

# SOUTH, WEST STRIP
set dec [ports_of $block {{dec_valid up} {dec_first up} {dec_data up}}]
place_group $dec M5 [expr {($::floorplan::reference_width + $::floorplan::west) / 2}] south

# SOUTH, VERTICAL CHANNEL
# The clock pins stand at the mouth of the vertical channel, below the centre of the
# cross, so the trunk of each clock runs up the channel to the lanes' clock pins.
set axi [ports_of $block {
    {s_axi_awaddr up} {s_axi_awvalid up} {s_axi_awready up}
    {s_axi_wdata up} {s_axi_wstrb up} {s_axi_wvalid up} {s_axi_wready up}
    {s_axi_bresp up} {s_axi_bvalid up} {s_axi_bready up}
    {s_axi_araddr up} {s_axi_arvalid up} {s_axi_arready up}
    {s_axi_rdata up} {s_axi_rresp up} {s_axi_rvalid up} {s_axi_rready up}}]
set clocks [ports_of $block {{axi_rst_n up} {axi_clk up} {clk up} {rst_n up}}]
set scan [ports_of $block {{scan_en up} {scan_in up} {scan_out up}}]
place_group [concat $axi $clocks $scan] M5 $::floorplan::cross_x south [expr {[llength $axi] + 2}]

# EVERY PORT
set left [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}
}]
if {[llength $left] > 0} {
    utl::error FLW 923 "[llength $left] ports have no pin: [lrange $left 0 9]"
}
