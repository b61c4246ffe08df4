source [file join [file dirname [info script]] geometry.tcl]

# The chip's PLL sits in the keep-out at the middle of the north edge. Rows are cut back
# to the halo, so no rail or cell comes near it, and the halo is blocked for placement and
# on every routing layer, which also keeps every strap of the grid out of it.

set block $::floorplan::block
lassign $::floorplan::keepout_halo x1 y1 x2 y2

# ROWS
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $start) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$start + (($x2 - $start + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end - $east_start) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
}

# BLOCKAGES
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        lappend layers [$layer getName]
    }
}

puts "Keep-out [join [lmap value $::floorplan::keepout {::floorplan::um $value}]] um,\
    halo [join [lmap value $::floorplan::keepout_halo {::floorplan::um $value}]] um:\
    $cut rows cut, blocked on [join $layers]"
