# Flat timing of minke_fde with its four lanes, from the netlists and parasitics that
# sign-off extracts at each level. Run from the project's root with no settings, it times
# every mode at the slow and the fast corner, each in a session of its own, and fails on
# any negative setup or hold slack, or on a run that cannot finish. FLAT_MODE and
# FLAT_CORNER select one session.

set root [pwd]
set modes {func shift}
set corners {SS FF}
set top_out $root/build/signoff/minke_fde
set lane_out $root/build/signoff/fde_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# SESSIONS
if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    set log_folder $root/build/minke_fde/flat
    if {[info exists ::env(FLAT_LOG_FOLDER)]} {
        set log_folder $::env(FLAT_LOG_FOLDER)
    }
    foreach mode $modes {
        foreach corner $corners {
            set log $log_folder/$mode.$corner.log
            file mkdir [file dirname $log]
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            if {[catch {exec [info nameofexecutable] -exit [info script] > $log 2>@1}]} {
                set failed 1
            }
            set result [lsearch -inline -glob [split [read [set file [open $log]]] \n] "FLAT *"]
            close $file
            puts [expr {$result eq "" ? "FLAT $mode $corner did not finish, see $log" : $result}]
        }
    }
    puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
    exit $failed
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# LIBRARIES
# Every threshold flavour of the kit at this corner, then the SRAMs' typical views.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach library [glob $platform/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_${corner}_nldm_*.lib.gz \
                         $platform/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] {
        read_liberty $library
    }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram7_256x32.lib

# NETLISTS
foreach netlist [list $lane_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $netlist]} {
        error "no netlist $netlist: run sign-off of both levels first"
    }
    read_verilog $netlist
}
link_design minke_fde

# PARASITICS
# The instance paths below assume the slash divider, so a SPEF written with another one
# stops the run rather than leaving nets unannotated.
proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/"} {
        error "$spef uses the divider '$divider'"
    }
    read_spef {*}$args $spef
}
read_parasitics $top_out/parasitics/$corner.spef
foreach lane $lanes {
    read_parasitics $lane_out/parasitics/$corner.spef -path $lane
}

# CONSTRAINTS
# The top's SDC of the mode, with the clocks propagated through the lanes' own trees. The
# lane's SRAM derates come from the lane's SDC of the same mode, since only the top's is read.
set ::clock_tree_built 1
read_sdc $root/constraints/minke_fde_$mode.sdc
set lane_sdc [open $root/constraints/fde_lane_$mode.sdc]
foreach line [split [read $lane_sdc] \n] {
    if {[string match "set_timing_derate *fakeram7_256x32*" $line]} {
        eval $line
    }
}
close $lane_sdc
set_propagated_clock [all_clocks]

# a bad case may add constraints of its own
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_tns
set setup [worst_slack -max]
set hold [worst_slack -min]
set ok [expr {$setup >= 0 && $hold >= 0}]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps %s" $mode $corner $setup $hold [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {!$ok}]
