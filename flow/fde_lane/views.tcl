# CORNER
# One corner a session, since with several loaded every view takes the slow corner's
# clock-to-output.
set ::env(CORNERS) $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# The placed lane's views, for CI's early run of the top, have no parasitics to read.
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# CONSTRAINTS
# Read with the tree built, so that every arc carries the lane's own clock insertion
# delay, and without the driving cells, which the timing model would count into every arc.
set source [open $::env(VIEW_SDC)]
set undriven [open $::env(VIEW_FOLDER)/undriven_$::env(VIEW_NAME).sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $undriven $line
    }
}
close $source
close $undriven
set ::clock_tree_built 1
read_sdc $::env(VIEW_FOLDER)/undriven_$::env(VIEW_NAME).sdc
set_propagated_clock [all_clocks]
puts [format "%s: mean register clock arrival %.1f ps" $::env(VIEW_NAME) [mean_clock_arrival clk]]

write_timing_model -library_name fde_lane_$::env(VIEW_NAME) $::env(VIEW_FOLDER)/fde_lane_$::env(VIEW_NAME).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FOLDER)/fde_lane.lef
}
