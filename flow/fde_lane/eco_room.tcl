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

# FENCES
# Each group gets an exclusive square fence where its cells went, sized to hold it at
# LANE_ECO_DENSITY percent, below the lane's average. The fence stays in the database,
# so later placements keep the room, and the ECO's new cells must join the group.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [expr {round(0.27 * $micron)}]
set site [expr {round(0.054 * $micron)}]
set number 0
foreach pattern $::env(LANE_ECO_REGISTERS) {
    set cells [eco_cells $pattern]
    set area 0.0
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    lassign [eco_box $cells] x1 y1 x2 y2
    set side [expr {sqrt($area * 100.0 / $::env(LANE_ECO_DENSITY))}]
    set x [expr {max([$core xMin], min([$core xMax] - $side, ($x1 + $x2 - $side) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $side, ($y1 + $y2 - $side) / 2))}]
    set left [expr {[$core xMin] + int(($x - [$core xMin]) / $site) * $site}]
    set bottom [expr {[$core yMin] + int(($y - [$core yMin]) / $row) * $row}]
    set right [expr {$left + int(ceil($side / $site)) * $site}]
    set top [expr {$bottom + int(ceil($side / $row)) * $row}]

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
