set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMS BY QUERY
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[info exists ::env(LANE_SRAM_ORDER)] && $::env(LANE_SRAM_ORDER) ne ""} {
    set ordered {}
    foreach pattern $::env(LANE_SRAM_ORDER) {
        set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
        if {[llength $found] != 1} {
            utl::error FLW 821 "SRAM pattern $pattern matches [llength $found] instances"
        }
        lappend ordered [$block findInst [lindex $found 0]]
    }
    set srams $ordered
}
if {[llength $srams] != 5} {
    utl::error FLW 822 "expected five SRAMs, found [llength $srams]"
}

# ROW
# The row runs along the north edge, its bottom on the 2.16 um grid, so that the M4 pins
# lie on track and the edges on row boundaries. The SRAMs stand back to back in pairs
# around three pin channels, MY on the west of a channel and R0 on its east, the fifth
# facing the east channel nearest the pins. The channels hold the address and data
# logic and the hold buffers of the SRAM inputs.
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set row_grid [expr {round(2.16 * $micron)}]
set site_grid [expr {round(0.054 * $micron)}]
set y [expr {(([$core yMax] - $sram_height) / $row_grid) * $row_grid}]
set channel [expr {(([$core dx] - 5 * $sram_width) / 3 / $site_grid) * $site_grid}]

set left [$core xMin]
set places [list \
    [list $left MY] \
    [list [expr {$left + $sram_width + $channel}] R0] \
    [list [expr {$left + 2 * $sram_width + $channel}] MY] \
    [list [expr {$left + 3 * $sram_width + 2 * $channel}] R0] \
    [list [expr {$left + 4 * $sram_width + 2 * $channel}] MY]]

foreach sram $srams place $places {
    lassign $place x orientation
    place_macro -macro_name [$sram getName] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -orientation $orientation
    $sram setPlacementStatus FIRM
    puts [format "SRAM %s at %.3f %.3f %s" [$sram getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}] $orientation]
}
puts [format "SRAM pin channels %.3f um" [expr {double($channel) / $micron}]]
