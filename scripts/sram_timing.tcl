source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# CLOCKS AND PARASITICS
# As in the levels' timing reports: with the tree, the port delays count from the mean
# register arrival and the clocks are propagated.
set clocked [expr {[env_var_exists_and_non_empty REPORT_CLOCKED] && $::env(REPORT_CLOCKED)}]
set ::clock_tree_built $clocked
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_PARASITICS)
    }
}
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
if {$clocked} {
    set_propagated_clock [all_clocks]
}

# SRAM STAGES
# For each SRAM: its clock arrival against the mean arrival at the registers, the read
# stage (paths from the macro) at the slow corner, the macro's inputs for hold at the
# fast corner, and the setup of its clock gate's enable at the slow corner.
proc worst {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(REPORT_FILE) w]
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set mean [expr {$count > 0 ? $sum / $count : 0.0}]

# The gate is the first clock gate up the macro's clock net, through buffers.
proc clock_gate {inst} {
    set net [[$inst findITerm clk] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set block [ord::get_db_block]
puts $out [format "%-40s %9s %9s %9s %9s %9s %9s" SRAM "clock" "mean" "read SS" "hold FF" "gate SS" "gate FF"]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    set read [worst [find_timing_paths -from $macro -path_delay max -corner slow -sort_by_slack]]
    set hold [worst [find_timing_paths -to [get_pins $name/* -filter "direction == input"] -path_delay min -corner fast -sort_by_slack]]
    set gate [clock_gate [$block findInst $name]]
    set gate_slow none
    set gate_fast none
    if {$gate ne ""} {
        set enable [get_pins -of_objects [sta::find_instance $gate] -filter "name == ENA"]
        set gate_slow [worst [find_timing_paths -to $enable -path_delay max -corner slow -sort_by_slack]]
        set gate_fast [worst [find_timing_paths -to $enable -path_delay min -corner fast -sort_by_slack]]
    }
    puts $out [format "%-40s %9.1f %9.1f %9s %9s %9s %9s" $name $arrival $mean $read $hold $gate_slow $gate_fast]
}
close $out
