# Flat timing of minke_fde with its four lanes, from the netlists and parasitics that
# sign-off extracts at each level. Run from the project's root with no settings, it times
# every mode at the slow and the fast corner, each in a session of its own, and fails on
# any negative setup or hold slack, or on a run that cannot finish. FLAT_MODE and
# FLAT_CORNER select one session.

set root [pwd]
set modes {func shift}
set corners {SS FF}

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

# FLAT DESIGN
source [file join [file dirname [info script]] flat_design.tcl]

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
