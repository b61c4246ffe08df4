# CORNER
# One corner a session, since with several loaded every view takes the slow corner's
# clock-to-output.
set ::env(CORNERS) $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# CONSTRAINTS
# Read without the driving cells, which the timing model would count into every arc.
set source [open $::env(VIEW_SDC)]
set undriven [open $::env(VIEW_FOLDER)/undriven.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $undriven $line
    }
}
close $source
close $undriven
read_sdc $::env(VIEW_FOLDER)/undriven.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fde_lane_$::env(VIEW_NAME) $::env(VIEW_FOLDER)/fde_lane_$::env(VIEW_NAME).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FOLDER)/fde_lane.lef
}
