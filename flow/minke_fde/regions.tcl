source [file join [file dirname [info script]] geometry.tcl]

# The top's logic is fenced into the strips that the plan gives it, so the placer keeps
# the channels for the buses and their repeaters. The AXI slave and register file go to
# the north strip west of the keep-out, nearer the distribution logic that they control,
# and the noise estimator east of it, so neither spans the keep-out. The port registers,
# reference reads and X adders go to the west strip, and the collection and eq port
# registers to the east mouth of the horizontal channel.

set block $::floorplan::block
set top [expr {$::floorplan::north_y + $::floorplan::lane_height}]
lassign $::floorplan::keepout_halo halo_x1 halo_y1 halo_x2 halo_y2
set channel_south [expr {$::floorplan::south_y + $::floorplan::lane_height}]
set mouth_west [expr {$::floorplan::east_x + $::floorplan::lane_width * 3 / 4}]
set cef_top [expr {$::floorplan::cef_y + $::floorplan::reference_height}]

# GUARD-INTERVAL READ
# The guard-interval SRAM's read data feeds X = sat(D + G) in the cycle after the read,
# the tightest stage of the top. The decision registers, the adders and their output
# registers and clock gate are held beside the SRAM's read data pins, which lie on its
# south half, so the read data wires stay short. The rest of the west strip lies above.
set read_top 0
foreach mterm [$::floorplan::reference_master getMTerms] {
    if {[string match rd_out* [$mterm getName]]} {
        set read_top [expr {max($read_top, [[$mterm getBBox] yMax])}]
    }
}
set step $::floorplan::step_y
set guard_top [expr {$::floorplan::guard_y + (($read_top + $step - 1) / $step + 1) * $step}]

# Each cell joins the first fence with a pattern that matches its name. A flat netlist
# keeps the module instance as the prefix of each cell's name.
set fences [list \
    guard [list $::env(TOP_GUARD_CELLS) [list \
        [list $::floorplan::reference_width 0 $::floorplan::west $guard_top]]] \
    register_file [list {u_axi_regs.*} [list \
        [list $::floorplan::reference_width $top $halo_x1 $::floorplan::die_height] \
        [list 0 $cef_top $::floorplan::reference_width $::floorplan::die_height]]] \
    estimator [list {u_nvar_est.*} [list \
        [list $halo_x2 $top $::floorplan::die_width $::floorplan::die_height]]] \
    west [list {u_bin_dist.*} [list \
        [list $::floorplan::reference_width $guard_top $::floorplan::west $::floorplan::die_height]]] \
    east [list {u_collect.*} [list \
        [list $mouth_west $channel_south $::floorplan::die_width $::floorplan::north_y] \
        [list [expr {$::floorplan::die_width - $::floorplan::east}] [expr {$channel_south - $::floorplan::channel_y}] \
            $::floorplan::die_width [expr {$::floorplan::north_y + $::floorplan::channel_y}]]]]]

# MEMBERS BY QUERY
set groups {}
dict for {name fence} $fences {
    lassign $fence patterns boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    dict set groups $name [list [odb::dbGroup_create $region $name] $patterns]
}
set members [dict map {name entry} $groups {expr 0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getName]
    dict for {name entry} $groups {
        lassign $entry group patterns
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                set matched 1
                break
            }
        }
        if {$matched} {
            $group addInst $inst
            dict incr members $name
            break
        }
    }
}
dict for {name count} $members {
    if {$count == 0} {
        utl::error FLW 931 "no cell for the $name fence"
    }
    puts "Fence $name: $count cells, [llength [lindex [dict get $fences $name] 1]] boxes"
}
puts "Guard-interval read fence up to [::floorplan::um $guard_top] um, read data pins up to\
    [::floorplan::um [expr {$::floorplan::guard_y + $read_top}]] um"

source [file join [file dirname [info script]] fence_members.tcl]
