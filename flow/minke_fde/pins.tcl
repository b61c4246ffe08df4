source [file join [file dirname [info script]] geometry.tcl]

# Pins are placed one every TOP_PIN_TRACKS tracks, M4 on the west and east edges and M5
# on the south edge, in a fixed order so the chip sees the same pins in every run. Each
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

proc place_group {names layer_name centre edge {anchor {}}} {
    set block $::floorplan::block
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {$::env(TOP_PIN_TRACKS) * [lindex $tracks 1] - $::env(TOP_PIN_TRACKS) * [lindex $tracks 0]}]
    if {$anchor eq ""} {
        set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
    } else {
        set first [expr {$centre - $anchor * $pitch}]
    }
    set start [lindex $tracks [lsearch -sorted -integer -bisect $tracks $first]]
    set width [$layer getWidth]
    set depth [::floorplan::dbu 0.192]
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position 0]; set size [list $width $depth] }
            west { set location [list 0 $position]; set size [list $depth $width] }
            east { set location [list $::floorplan::die_width $position]; set size [list $depth $width] }
        }
        place_pin -pin_name $name -layer $layer_name \
            -location [lmap value $location {::floorplan::um $value}] \
            -pin_size [lmap value $size {::floorplan::um $value}] -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    puts "Pins: [llength $names] on the $edge edge, $layer_name, from [::floorplan::um $start]\
        to [::floorplan::um [expr {$position - $pitch}]] um"
}

# WEST
place_group [split_bus $block rx_data {{rx_valid up} {rx_first up} {rx_cef up}}] M4 $::floorplan::cross_y west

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
