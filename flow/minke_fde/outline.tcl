source [file join [file dirname [info script]] geometry.tcl]

# The core is the whole die: the margins that keep edge pins and their buffers clear of
# the lanes are rows of the core.
set outline [list 0 0 [::floorplan::um $::floorplan::die_width] [::floorplan::um $::floorplan::die_height]]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline

puts [format "Top outline %s x %s um, aspect %.4f" [lindex $outline 2] [lindex $outline 3] \
    [expr {double($::floorplan::die_width) / $::floorplan::die_height}]]
puts "Lane [::floorplan::um $::floorplan::lane_width] x [::floorplan::um $::floorplan::lane_height] um,\
    channels [::floorplan::um $::floorplan::channel_x] and [::floorplan::um $::floorplan::channel_y] um,\
    north strip [::floorplan::um $::floorplan::north] um, west strip [::floorplan::um $::floorplan::west] um"
