source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# CLOCKS AND PARASITICS
# After the tree the port delays count from the mean register arrival, and the clocks are
# propagated. REPORT_PARASITICS is placement or a SPEF file, read for each corner.
set clocked [expr {[env_var_exists_and_non_empty REPORT_CLOCKED] && $::env(REPORT_CLOCKED)}]
set ::clock_tree_built $clocked
set parasitics placement
if {[env_var_exists_and_non_empty REPORT_PARASITICS]} {
    set parasitics $::env(REPORT_PARASITICS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $parasitics
    }
}
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
if {$clocked} {
    set_propagated_clock [all_clocks]
}
set report $::env(REPORT_FILE)

# FIGURES
# Setup and hold at each corner. The lanes are timed by their Liberty views, so every
# path here is the top's.
set out [open $report w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -corner $corner -sort_by_slack]
    set hold [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
    puts $out [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 0}] \
        [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0}]]
}

# SLEW AND LOAD
# Pins over Liberty's or the constraints' slew and load limits at each corner, listed
# beside the report. Both modes hold the scan enable by case analysis, which would leave
# the enable's own tree unchecked, so it is read free here.
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
    set listing $report.$corner.electrical
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $listing
    set channel [open $listing]
    set count [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts $out "$corner: $count slew and load violations"
}

# PATH CLASSES
# Worst setup slack of each class of the top's paths at the slow corner.
set lanes [get_cells -filter "ref_name == fde_lane" *]
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
set registers [all_registers]
set lane_pins [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
proc class_slack {out name args} {
    set paths [find_timing_paths -path_delay max -corner slow {*}$args]
    if {[llength $paths] == 0} {
        puts $out [format "%-34s no path" $name]
        return
    }
    set path [lindex $paths 0]
    puts $out [format "%-34s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
class_slack $out "register to register" -from $registers -to $registers
class_slack $out "register to lane" -from $registers -to $lane_pins
class_slack $out "lane to register" -from $lane_outputs -to $registers
class_slack $out "lane to output port" -from $lane_outputs -to [all_outputs]
class_slack $out "input port to register" -from [all_inputs] -to $registers
class_slack $out "register to output port" -from $registers -to [all_outputs]
class_slack $out "reference SRAM read" -from $srams
class_slack $out "into reference SRAMs" -to $srams
foreach sram $srams {
    class_slack $out "read of [get_full_name $sram]" -from $sram
}
close $out

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -corner slow -from $srams -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_tns >> $report

# DESIGN
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
    if {[string match {BUFx*} [$master getName]]} {
        incr buffers
    }
}
set micron [$block getDbUnitsPerMicron]
set out [open $report a]
puts $out [format "standard cells %d (scan flops %d, buffers %d), area %.1f um2" $cells $flops $buffers \
    [expr {$area / $micron / $micron}]]
close $out
report_design_area >> $report

# CONGESTION
# A global route of the placed design, with the layers and adjustments that the
# floorplan stored in the database.
if {$parasitics eq "placement"} {
    global_route -allow_congestion -congestion_report_file $::env(REPORT_CONGESTION) -verbose
}
