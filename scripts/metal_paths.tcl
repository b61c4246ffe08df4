# Slack of every path through the metal change, flat across the metal top and its lanes,
# from the parasitics of both levels' sign-off runs. Each mode is timed at SS for setup and at
# FF for hold, in a session of its own. METAL_USED_SPARES lists the spare cells of the change.

set root [pwd]

# SESSIONS
if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    set log_folder $::env(METAL_PATHS_FOLDER)
    file mkdir $log_folder
    foreach {mode corner} {func SS func FF shift SS shift FF} {
        set log $log_folder/$mode.$corner.log
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit [info script] > $log 2>@1}]} {
            set failed 1
        }
        set file [open $log]
        set lines [lsearch -all -inline -glob [split [read $file] \n] "PATHS *"]
        close $file
        if {![llength $lines]} {
            puts "PATHS $mode $corner did not finish, see $log"
            set failed 1
        }
        puts [join $lines \n]
    }
    exit $failed
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] flat_design.tcl]

# a bad case may add constraints of its own
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# PINS OF THE CHANGE
set file [open $::env(METAL_USED_SPARES)]
set spares [lmap name [split [read $file] \n] {expr {[string trim $name] eq "" ? [continue] : [string trim $name]}}]
close $file
set outputs {}
set registers {}
foreach name $spares {
    set inst [get_cells -quiet $name]
    if {![llength $inst]} {
        error "no cell $name in the flat design"
    }
    if {[string match *flop* $name]} {
        lappend registers $name
    } else {
        lappend outputs [get_pins $name/Y]
    }
}

# WORST PATH THROUGH EACH GATE, AND INTO AND OUT OF EACH NEW REGISTER
set worst 1e9
proc note {what paths} {
    if {![llength $paths]} {
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "PATHS %s %s %s %-34s %8.1f ps  %s -> %s" $::mode $::corner $::check $what $slack $start $end]
    if {$slack < $::worst} {
        set ::worst $slack
    }
}
foreach check {max min} {
    foreach pin $outputs {
        note [get_full_name $pin] [find_timing_paths -through $pin -path_delay $check]
    }
    foreach name $registers {
        note "$name/D" [find_timing_paths -to [get_pins $name/D] -path_delay $check]
        note "$name/SI" [find_timing_paths -to [get_pins $name/SI] -path_delay $check]
        note "from $name" [find_timing_paths -from [get_pins $name/CLK] -path_delay $check]
    }
}
puts [format "PATHS %s %s worst %.1f ps %s" $mode $corner $worst [expr {$worst >= 0 ? "PASS" : "FAIL"}]]
exit [expr {$worst < 0}]
