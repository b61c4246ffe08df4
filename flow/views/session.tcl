# LIBRARIES
# One corner a session, since with several loaded every view takes the slow corner's
# clock-to-output and the clock arrivals mix.
set corner $::env(VIEW_CORNER)
foreach library [concat $::env(VIEW_CELL_LIBS) $::env(VIEW_MACRO_LIBS)] {
    read_liberty $library
}

# LAYOUT AND PARASITICS
# Sign-off's extraction of the routed level, or estimates for a placed one.
read_db $::env(VIEW_DB)
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
# A placed level has no clock tree yet, and is timed with ideal clocks.
set ::clock_tree_built [expr {$::env(VIEW_SPEF) ne ""}]
