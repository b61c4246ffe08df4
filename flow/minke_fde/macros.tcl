source [file join [file dirname [info script]] geometry.tcl]

set block $::floorplan::block

# LANES
foreach lane $::floorplan::lanes place $::floorplan::lane_places {
    lassign $place x y orientation
    place_macro -macro_name [$lane getName] \
        -location [list [::floorplan::um $x] [::floorplan::um $y]] -orientation $orientation
    $lane setPlacementStatus FIRM
    set box [$lane getBBox]
    puts "Lane [$lane getName] at [::floorplan::um [$box xMin]] [::floorplan::um [$box yMin]] $orientation"
}

# REFERENCE SRAMS
# The guard-interval SRAM is read on every data beat and stands south, nearer the
# decision port. The CEF SRAM stands north. Both are in MY, pins facing the cluster.
set cef [lmap inst $::floorplan::references {
    expr {[string match $::env(TOP_CEF_PATTERN) [$inst getName]] ? $inst : [continue]}
}]
if {[llength $cef] != 1} {
    utl::error FLW 911 "$::env(TOP_CEF_PATTERN) matches [llength $cef] reference SRAMs"
}
set guard [lsearch -inline -not -exact $::floorplan::references $cef]
foreach sram [list $guard $cef] y [list $::floorplan::guard_y $::floorplan::cef_y] {
    place_macro -macro_name [$sram getName] -location [list 0 [::floorplan::um $y]] -orientation MY
    $sram setPlacementStatus FIRM
    set box [$sram getBBox]
    puts "Reference SRAM [$sram getName] at [::floorplan::um [$box xMin]] [::floorplan::um [$box yMin]] MY"
}
