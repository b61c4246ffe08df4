source [file join [file dirname [info script]] geometry.tcl]

# The top's logic is fenced into the strips that the plan gives it, so the placer keeps
# the channels for the buses and their repeaters. The register file, the AXI slave and
# the noise estimator go to the north strip on both sides of the keep-out, the port
# registers, reference reads and X adders to the west strip, and the collection and eq
# port registers to the east mouth of the horizontal channel. Clock and repair buffers
# join no fence.

set block $::floorplan::block
set top [expr {$::floorplan::north_y + $::floorplan::lane_height}]
lassign $::floorplan::keepout_halo halo_x1 halo_y1 halo_x2 halo_y2
set channel_south [expr {$::floorplan::south_y + $::floorplan::lane_height}]
set mouth_west [expr {$::floorplan::east_x + $::floorplan::lane_width * 3 / 4}]

set fences [list \
    north [list {u_axi_regs u_nvar_est} [list \
        [list 0 $top $halo_x1 $::floorplan::die_height] \
        [list $halo_x2 $top $::floorplan::die_width $::floorplan::die_height]]] \
    west [list {u_bin_dist} [list \
        [list $::floorplan::reference_width 0 $::floorplan::west $::floorplan::die_height]]] \
    east [list {u_collect} [list \
        [list $mouth_west $channel_south $::floorplan::die_width $::floorplan::north_y] \
        [list [expr {$::floorplan::die_width - $::floorplan::east}] [expr {$channel_south - $::floorplan::channel_y}] \
            $::floorplan::die_width [expr {$::floorplan::north_y + $::floorplan::channel_y}]]]]]

# MEMBERS BY QUERY
# A flat netlist keeps the module instance as the prefix of each cell's name.
dict for {name fence} $fences {
    lassign $fence modules boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach module $modules {
        set members 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![regexp "^${module}\[./\]" [$inst getName]]} {
                continue
            }
            $group addInst $inst
            incr members
        }
        if {$members == 0} {
            utl::error FLW 931 "no cell of $module for the $name fence"
        }
        puts "Fence $name: $members cells of $module"
    }
}
