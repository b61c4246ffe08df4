# ECO GROUPS
# A group is the registers that LANE_ECO_REGISTERS names and their fan-in cone, clock
# gates left out: the reciprocal's first stage back to the denominator registers, and
# the output stage.
proc eco_cells {pattern} {
    set registers [get_cells $pattern]
    set registers [lmap cell $registers {expr {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]] ? $cell : [continue]}}]
    set data [lmap pin [get_pins -of_objects $registers] {expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}}]
    concat $registers [get_fanin -to $data -only_cells -trace_arcs timing]
}

# The middle four fifths of the cells in x and in y, so that a far cell does not widen it.
proc eco_box {cells} {
    set xs {}
    set ys {}
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# The free place nearest the centre, on the row grid and every eighth site, clear of
# the SRAMs with their halos and of the other fence, so that the fence has all its rows.
proc eco_place {core blocked x y width height site row} {
    set best {}
    for {set left [$core xMin]} {$left + $width <= [$core xMax]} {incr left [expr {8 * $site}]} {
        for {set bottom [$core yMin]} {$bottom + $height <= [$core yMax]} {incr bottom $row} {
            set clear 1
            foreach box $blocked {
                if {$left < [lindex $box 2] && [lindex $box 0] < $left + $width && $bottom < [lindex $box 3] && [lindex $box 1] < $bottom + $height} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            set distance [expr {hypot($left + $width / 2.0 - $x, $bottom + $height / 2.0 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left $bottom]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 861 "no room for an ECO fence"
    }
    lrange $best 1 2
}

# FENCES
# Each group gets an exclusive square fence where its cells went, sized to hold it at
# LANE_ECO_DENSITY percent, below the lane's average. The fence stays in the database,
# so later placements keep the room, and the ECO's new cells must join the group.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round(0.27 * $micron)}]
set site [expr {round(0.054 * $micron)}]
set halo [expr {round($::env(LANE_ECO_CLEARANCE) * $micron)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set number 0
foreach pattern $::env(LANE_ECO_REGISTERS) {
    set cells [eco_cells $pattern]
    set area 0.0
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    lassign [eco_box $cells] x1 y1 x2 y2
    set side [expr {int(ceil(sqrt($area * 100.0 / $::env(LANE_ECO_DENSITY))))}]
    set width [expr {int(ceil(double($side) / $site)) * $site}]
    set height [expr {int(ceil(double($side) / $row)) * $row}]
    lassign [eco_place $core $blocked [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $width $height $site $row] left bottom
    set right [expr {$left + $width}]
    set top [expr {$bottom + $height}]
    lappend blocked [list $left $bottom $right $top]

    set name eco_room_$number
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $bottom $right $top
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst [sta::sta_to_db_inst $cell]
    }
    puts [format "ECO room %s for %s: %d cells, %.1f um2, fence %.3f %.3f %.3f %.3f um" $name $pattern \
        [llength $cells] [expr {$area / $micron / $micron}] \
        [expr {double($left) / $micron}] [expr {double($bottom) / $micron}] [expr {double($right) / $micron}] [expr {double($top) / $micron}]]
    incr number
}
