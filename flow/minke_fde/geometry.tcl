# The top's floorplan follows from the lane and reference SRAM outlines, which are read
# from their LEFs, and from the settings in config.mk. Every hook of the top sources this
# file and reads the results from the namespace floorplan, in database units.

namespace eval ::floorplan {}

set ::floorplan::block [ord::get_db_block]
set ::floorplan::micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc ::floorplan::dbu {microns} {
    variable micron
    return [expr {round($microns * $micron)}]
}

proc ::floorplan::um {dbu} {
    variable micron
    return [format %.3f [expr {double($dbu) / $micron}]]
}

# MASTERS BY QUERY
set ::floorplan::lanes {}
foreach name $::env(TOP_LANES) {
    set inst [$::floorplan::block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        utl::error FLW 901 "no lane instance $name"
    }
    lappend ::floorplan::lanes $inst
}
set ::floorplan::lane_master [[lindex $::floorplan::lanes 0] getMaster]
set ::floorplan::references [lmap inst [$::floorplan::block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}
}]
if {[llength $::floorplan::references] != 2} {
    utl::error FLW 902 "expected two reference SRAMs, found [llength $::floorplan::references]"
}
set ::floorplan::reference_master [[lindex $::floorplan::references 0] getMaster]

namespace eval ::floorplan {
    # GRID
    # Lane origins sit on eight sites in x and eight rows in y, so the widest channel on
    # that grid within the limit is taken.
    set step_x [dbu 0.432]
    set step_y [dbu 2.16]
    set limit [dbu $::env(TOP_CHANNEL_LIMIT)]
    set channel_x [expr {($limit / $step_x) * $step_x}]
    set channel_y [expr {($limit / $step_y) * $step_y}]
    # A derivative may set narrower channels, each on its own grid.
    if {[info exists ::env(TOP_CHANNELS)] && $::env(TOP_CHANNELS) ne ""} {
        lassign $::env(TOP_CHANNELS) channel_x channel_y
        set channel_x [dbu $channel_x]
        set channel_y [dbu $channel_y]
        if {$channel_x % $step_x || $channel_y % $step_y || $channel_x > $limit || $channel_y > $limit} {
            utl::error FLW 905 "channels $::env(TOP_CHANNELS) um are off the lane grid or over the limit"
        }
    }

    # CLUSTER
    set lane_width [$lane_master getWidth]
    set lane_height [$lane_master getHeight]
    set cluster_width [expr {2 * $lane_width + $channel_x}]
    set cluster_height [expr {2 * $lane_height + $channel_y}]

    # NORTH STRIP
    lassign $::env(TOP_KEEPOUT) keepout_width keepout_height
    set keepout_width [dbu $keepout_width]
    set keepout_height [dbu $keepout_height]
    set halo [dbu $::env(TOP_KEEPOUT_HALO)]
    set least_north [expr {$keepout_height + $halo + [dbu $::env(TOP_KEEPOUT_MARGIN)]}]
    set north [expr {(($least_north + $step_y - 1) / $step_y) * $step_y}]

    # DIE
    # The height follows from the cluster and the strips. The width is the aspect ratio
    # times the height, rounded up to the x grid, and the west strip takes what is left.
    set south [dbu $::env(TOP_SOUTH_MARGIN)]
    set east [dbu $::env(TOP_EAST_MARGIN)]
    set die_height [expr {$south + $cluster_height + $north}]
    set die_width [expr {round(ceil($::env(TOP_ASPECT) * $die_height / double($step_x) - 1e-9)) * $step_x}]
    # Rounding up can leave the ratio more than 0.1% off, so a derivative takes the grid
    # width nearest the aspect ratio instead. Released tops keep their rounding.
    if {[info exists ::env(TOP_WIDTH_NEAREST)] && $::env(TOP_WIDTH_NEAREST)} {
        set die_width [expr {round($::env(TOP_ASPECT) * $die_height / double($step_x)) * $step_x}]
    }
    set west [expr {$die_width - $east - $cluster_width}]

    # LANES
    # Lane 0 north-west in R0, lane 1 north-east in MY, lane 2 south-west in MX and lane 3
    # south-east in R180, so every pin cluster faces the centre of the cross.
    set west_x $west
    set east_x [expr {$west + $lane_width + $channel_x}]
    set south_y $south
    set north_y [expr {$south + $lane_height + $channel_y}]
    set lane_places [list \
        [list $west_x $north_y R0] \
        [list $east_x $north_y MY] \
        [list $west_x $south_y MX] \
        [list $east_x $south_y R180]]
    set cross_x [expr {$west + $lane_width + $channel_x / 2}]
    set cross_y [expr {$south + $lane_height + $channel_y / 2}]

    # WEST STRIP
    # The reference SRAMs stand flush with the west edge, pins east, one on each side of
    # the horizontal channel's west mouth, which stays open for the rx pins.
    set reference_width [$reference_master getWidth]
    set reference_height [$reference_master getHeight]
    set m4_pitch [dbu 0.048]
    set guard_y [expr {max(0, (($south + $lane_height - $reference_height) / $m4_pitch) * $m4_pitch)}]
    set cef_y $north_y
    # With lanes of 79.92 um or less, the north lanes' origin leaves no room for the rx
    # pins between the SRAMs. A derivative stands the CEF SRAM a fixed gap above the
    # guard-interval SRAM instead, so the pins keep their M4 gap whatever the lane height.
    if {[info exists ::env(TOP_CEF_GAP)] && $::env(TOP_CEF_GAP) ne ""} {
        set cef_y [expr {$guard_y + $reference_height + [dbu $::env(TOP_CEF_GAP)]}]
        if {$cef_y + $reference_height > $die_height} {
            utl::error FLW 906 "the CEF SRAM's top at [um [expr {$cef_y + $reference_height}]] um does not fit the die"
        }
    }
    set pin_channel [expr {$west - $reference_width}]
    if {$pin_channel < [dbu $::env(TOP_WEST_CHANNEL)]} {
        utl::error FLW 903 "the west strip leaves [um $pin_channel] um for the SRAM pin channel"
    }
    if {$cef_y + $reference_height > $die_height || $guard_y + $reference_height > $cef_y} {
        utl::error FLW 904 "the reference SRAMs do not fit the west strip"
    }

    # KEEP-OUT
    set keepout [list \
        [expr {$die_width / 2 - $keepout_width / 2}] [expr {$die_height - $keepout_height}] \
        [expr {$die_width / 2 + $keepout_width / 2}] $die_height]
    lassign $keepout x1 y1 x2 y2
    set keepout_halo [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y2]
}
