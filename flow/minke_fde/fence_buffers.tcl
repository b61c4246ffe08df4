# Repair adds buffers that join no group, puts some of them into the group of the cell
# that they serve, and moves buffers along long wires. The legalizer then moves every
# free cell out of the fences and every member into its fence, across the die if need
# be. So before legalization each combinational cell takes the fence that it lies in, or
# none: a free cell inside a fence joins it, and a member that repair moved more than
# 5 um outside its own fence leaves it, so that repeaters in the channels stay
# where repair put them. Registers keep their fence.

set block [ord::get_db_block]
set margin [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

set boxes {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc distance_to {x y x1 y1 x2 y2} {
    expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}
}

set joined 0
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
        continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set group [$inst getGroup]
    set home ""
    set own_distance -1
    foreach box $boxes {
        lassign $box box_group x1 y1 x2 y2
        set distance [distance_to $x $y $x1 $y1 $x2 $y2]
        if {$distance == 0} {
            set home $box_group
        }
        if {$box_group eq $group && ($own_distance < 0 || $distance < $own_distance)} {
            set own_distance $distance
        }
    }
    if {$group ne "NULL" && $own_distance > $margin} {
        $group removeInst $inst
        set group "NULL"
        incr left
    }
    if {$group eq "NULL" && $home ne ""} {
        $home addInst $inst
        incr joined
    }
}
puts "Fence buffers: $joined cells joined the fence they lie in, $left left a fence they lie outside"
