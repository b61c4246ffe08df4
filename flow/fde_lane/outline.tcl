set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CELL AREA
# Each flop counts as the scan flop that replaces it after the floorplan, since
# placement starts from that netlist.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set filled [expr {$cell_area + $macro_area}]
puts [format "Lane cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# SEARCH
# Width on 0.432 um, height on 2.16 um, aspect within 1% and utilization over the core
# within half a point; the outline nearest the target wins. A frozen outline is given
# as LANE_OUTLINE.
lassign $::env(LANE_CORE_MARGIN) margin_x margin_y
set width_step 0.432
set height_step 2.16
set aspect $::env(LANE_ASPECT)
set target [expr {$::env(LANE_UTILIZATION) / 100.0}]

proc core_utilization {filled width height margin_x margin_y} {
    expr {$filled / (($width - 2 * $margin_x) * ($height - 2 * $margin_y))}
}

if {[info exists ::env(LANE_OUTLINE)] && $::env(LANE_OUTLINE) ne ""} {
    lassign $::env(LANE_OUTLINE) width height
} else {
    # On this grid the height moves in steps of about 3%, so some cell areas have no
    # outline within half a point. The core margin then grows by a row at the north and
    # south edges at a time, up to four, until one has.
    set best {}
    set least_height [expr {int(sqrt($filled / $target / $aspect) * 0.8 / $height_step)}]
    for {set extra 0} {$extra <= 4 && $best eq ""} {incr extra} {
        set margin [expr {$margin_y + $extra * 0.27}]
        for {set rows $least_height} {$rows < $least_height * 2} {incr rows} {
            set height [expr {$rows * $height_step}]
            set first [expr {int(ceil($height * $aspect * 0.99 / $width_step))}]
            set last [expr {int(floor($height * $aspect * 1.01 / $width_step))}]
            for {set columns $first} {$columns <= $last} {incr columns} {
                set width [expr {$columns * $width_step}]
                set utilization [core_utilization $filled $width $height $margin_x $margin]
                set miss [expr {abs($utilization - $target)}]
                if {$miss <= 0.005 && ($best eq "" || $miss < [lindex $best 0])} {
                    set best [list $miss $width $height $margin]
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 801 "no lane outline on the grid meets the aspect ratio and utilization"
    }
    lassign $best miss width height margin_y
}

set width [format %.3f $width]
set height [format %.3f $height]
set utilization [core_utilization $filled $width $height $margin_x $margin_y]
puts [format "Lane outline %s x %s um, aspect %.4f, core margin %.3f x %.3f um, starting utilization %.2f%%" \
    $width $height [expr {$width / $height}] $margin_x $margin_y [expr {100 * $utilization}]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
