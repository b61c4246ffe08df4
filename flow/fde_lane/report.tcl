source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# CLOCKS AND PARASITICS
# After the tree the port delays count from the mean register arrival, and the clock is
# propagated. REPORT_PARASITICS is placement, global_routing or a SPEF file.
set clocked [expr {[env_var_exists_and_non_empty REPORT_CLOCKED] && $::env(REPORT_CLOCKED)}]
set ::clock_tree_built $clocked
set parasitics placement
if {[env_var_exists_and_non_empty REPORT_PARASITICS]} {
    set parasitics $::env(REPORT_PARASITICS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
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

# FIGURES
# Setup at the slow corner, hold at the fast one.
set report [open $::env(REPORT_FILE) w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui $hold]]
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -fields {slew cap} >> $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format short >> $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_tns >> $::env(REPORT_FILE)

# SRAM STAGES
set srams [get_cells -filter "ref_name == fakeram7_256x32" *]

# CLOCK ARRIVAL
# Mean arrival at the registers against the arrival at each SRAM's clock pin.
if {$clocked} {
    set report [open $::env(REPORT_FILE) a]
    foreach corner {slow fast} {
        puts $report [format "%s: mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
        foreach sram $srams {
            set pin [get_pins [get_full_name $sram]/clk]
            with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts $report [format "%s: %s clock arrival %.1f ps" $corner [get_full_name $pin] [expr {($early + $late) / 2}]]
            } else {
                puts $report "$corner: [get_full_name $pin] no clock arrival"
            }
        }
    }
    close $report
    report_clock_skew >> $::env(REPORT_FILE)
}

report_checks -path_delay max -corner slow -from $srams -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -from $srams -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -to $srams -group_path_count 5 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -corner fast -to $srams -group_path_count 5 -format end >> $::env(REPORT_FILE)

# ECO STAGES
# The stages that the ECO changes keep at least 150 ps of slack.
foreach pattern $::env(LANE_ECO_REGISTERS) {
    set registers [lmap cell [get_cells $pattern] {expr {[string match ICG* [get_property $cell ref_name]] ? [continue] : $cell}}]
    report_checks -path_delay max -corner slow -to $registers -format end >> $::env(REPORT_FILE)
}

# ECO ROOM
# Density in each ECO fence against the lane's, cells over free area. Taps, fill and
# decaps are left out, since they only take the room that is left.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc placed_density {block box} {
    set used 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        set dx [expr {min([$cell xMax], [lindex $box 2]) - max([$cell xMin], [lindex $box 0])}]
        set dy [expr {min([$cell yMax], [lindex $box 3]) - max([$cell yMin], [lindex $box 1])}]
        if {$dx <= 0 || $dy <= 0} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] isBlock]} {
            set blocked [expr {$blocked + double($dx) * $dy}]
        } else {
            set used [expr {$used + double($dx) * $dy}]
        }
    }
    set area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    expr {$used / ($area - $blocked)}
}
set report [open $::env(REPORT_FILE) a]
set core [$block getCoreArea]
puts $report [format "lane density %.3f" [placed_density $block [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $report [format "ECO fence %s: density %.3f over %.1f x %.1f um, %d cells in its group" [$region getName] \
            [placed_density $block $corners] [expr {double([$box dx]) / $micron}] [expr {double([$box dy]) / $micron}] \
            [llength [[lindex [$region getGroups] 0] getInsts]]]
    }
}
close $report
