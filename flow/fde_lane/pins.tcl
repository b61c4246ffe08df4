set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN ORDER
# Every signal pin is on the south edge, which faces the top's horizontal channel, from
# the east end, which faces the vertical channel. Groups run west to east in the order
# of the boundary's data flow, the clock in the middle.
set groups {
    {cfg_step cfg_nvar cfg_update_en cfg_eq_en}
    {ref_valid ref_data}
    {rx_valid rx_first rx_cef rx_data}
    {rst_n clk scan_en}
    {scan_in scan_out}
    {err_valid err_sq}
    {eq_valid eq_first eq_data}
}
proc bit_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return 0
}
set order {}
foreach group $groups {
    foreach base $group {
        set bits [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            expr {($name eq $base || [string first "$base\[" $name] == 0) ? $name : [continue]}
        }]
        if {![llength $bits]} {
            utl::error FLW 841 "no port $base"
        }
        lappend order {*}[lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits]
    }
}
set supplies [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] isSpecial] ? [continue] : $bterm}}]
if {[llength $order] != [llength $supplies]} {
    utl::error FLW 842 "[llength $supplies] signal ports, [llength $order] in the pin order"
}

# FREE M5 TRACKS
# Pins keep off the tracks under the supply straps.
set layer [[ord::get_db_tech] findLayer M5]
set track_grid [$block findTrackGrid $layer]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set clearance [expr {round(0.096 * $micron)}]
proc free_track {x straps clearance} {
    foreach strap $straps {
        if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
            return 0
        }
    }
    return 1
}
set x_tracks [lmap x [$track_grid getGridX] {expr {[free_track $x $straps $clearance] ? $x : [continue]}}]

# PLACEMENT FROM THE EAST END
set east_margin [expr {round($::env(LANE_PIN_EAST_MARGIN) * $micron)}]
set step [expr {round($::env(LANE_PIN_PITCH) * $micron)}]
set limit [expr {[$die xMax] - $east_margin}]
set positions {}
set last {}
foreach x [lreverse $x_tracks] {
    if {$x > $limit} continue
    if {$last ne "" && $last - $x < $step} continue
    lappend positions $x
    set last $x
    if {[llength $positions] == [llength $order]} break
}
if {[llength $positions] < [llength $order]} {
    utl::error FLW 843 "the south edge has room for [llength $positions] of [llength $order] pins"
}
set positions [lreverse $positions]
foreach name $order x $positions {
    place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $micron}] 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}
puts [format "Pins: %d on the south edge from %.3f to %.3f um" [llength $order] \
    [expr {double([lindex $positions 0]) / $micron}] [expr {double([lindex $positions end]) / $micron}]]
