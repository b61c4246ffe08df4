set root [pwd]
set corners {SS FF}

# SESSIONS
# Each corner runs in a session of its own, and one that stops without its verdict line
# fails the check.
if {![info exists ::env(CLOCK_SKEW_CORNER)]} {
    set failed 0
    set log_folder $root/build/clock_skew
    if {[info exists ::env(CLOCK_SKEW_LOG_FOLDER)]} {
        set log_folder $::env(CLOCK_SKEW_LOG_FOLDER)
    }
    file mkdir $log_folder
    foreach corner $corners {
        set log $log_folder/$corner.log
        set ::env(CLOCK_SKEW_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit [info script] > $log 2>@1}]} {
            set failed 1
        }
        set file [open $log]
        set lines [lsearch -all -inline -glob [split [read $file] \n] "CLOCK *"]
        close $file
        if {[lindex $lines end] ne "CLOCK $corner PASS"} {
            set failed 1
        }
        if {[lsearch -regexp $lines "^CLOCK $corner (PASS|FAIL)$"] < 0} {
            lappend lines "CLOCK $corner did not finish, see $log"
        }
        puts [join $lines \n]
    }
    puts [expr {$failed ? "CLOCK SKEW FAIL" : "CLOCK SKEW PASS"}]
    exit $failed
}
set corner $::env(CLOCK_SKEW_CORNER)
set mode func

# FLAT DESIGN
source [file join [file dirname [info script]] flat_design.tcl]

# a bad case may add constraints of its own
if {[info exists ::env(CLOCK_SKEW_EXTRA_SDC)]} {
    read_sdc $::env(CLOCK_SKEW_EXTRA_SDC)
}

# ALLOWANCE
# Sign-off's window for port registers around the mean clock arrival, 5% of the period.
set allowance [expr {0.05 * [get_property [get_clocks clk] period]}]

# CLOCK ARRIVALS
# The late arrival of the rising edge at each flop's clock pin. SRAMs and clock gates are
# left out. A value that is not a finite number is kept, so that its group fails.
set arrival [dict create]
set register_clock [dict create]
foreach clock {clk axi_clk} {
    foreach register [all_registers -clock $clock] {
        if {[get_property [get_property $register liberty_cell] is_memory]} {
            continue
        }
        set name [get_full_name $register]
        set value ""
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_register_clock]} {
                set value [get_property $pin arrival_max_rise]
            }
        }
        dict set arrival $name $value
        dict set register_clock $name $clock
    }
}

proc group_of {name} {
    foreach lane $::lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

# Prints one line for a group of registers and returns 1 if the group is empty or holds a
# value that is not a number.
proc report_group {label names} {
    set values {}
    set unparsed 0
    foreach name $names {
        set value [dict get $::arrival $name]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        } else {
            incr unparsed
        }
    }
    if {[llength $values] == 0 || $unparsed > 0} {
        puts [format "CLOCK %s %s %d registers, %d without a clock arrival FAIL" $::corner $label [llength $names] $unparsed]
        return 1
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "CLOCK %s %s %d min %.1f mean %.1f max %.1f ps PASS" $::corner $label [llength $values] \
              [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    return 0
}

# INSERTION DELAY
set failed 0
set expected [dict create clk [concat top $lanes] axi_clk top]
dict for {clock groups} $expected {
    set members [dict create]
    dict for {name register_clock_name} $register_clock {
        if {$register_clock_name eq $clock} {
            dict lappend members [group_of $name] $name
        }
    }
    foreach group [lsort -unique [concat $groups [dict keys $members]]] {
        set names [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
        incr failed [report_group "$clock insertion $group" $names]
    }
}

# LANE BOUNDARY
# The registers on both sides of every lane pin. The clock and the scan pins are left
# out, since scan_en holds the scan paths off in this mode.
proc instance_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

foreach lane $lanes {
    set boundary [dict create]
    set top_registers [dict create inputs {} outputs {}]
    foreach pin [get_pins $lane/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk" || [string match scan_* $port]} {
            continue
        }
        set direction [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}]
        set ends [concat [get_fanin -to $pin -startpoints_only -flat] [get_fanout -from $pin -endpoints_only -flat]]
        foreach end $ends {
            set name [instance_of $end]
            if {![dict exists $arrival $name]} {
                continue
            }
            set group [group_of $name]
            if {$group eq $lane} {
                dict set boundary $name 1
            } elseif {$group eq "top" && [lsearch -exact [dict get $top_registers $direction] $name] < 0} {
                dict lappend top_registers $direction $name
            }
        }
    }

    # SKEW
    # Each top register against the mean arrival of the lane's boundary registers
    set names [dict keys $boundary]
    set clocks [join [lsort -unique [lmap name $names {dict get $register_clock $name}]] ,]
    if {$clocks eq ""} {
        set clocks clk
    }
    if {[report_group "$clocks boundary $lane" $names]} {
        incr failed
        continue
    }
    set reference 0.0
    foreach name $names {
        set reference [expr {$reference + [dict get $arrival $name] / [llength $names]}]
    }
    dict for {direction registers} $top_registers {
        set label "$clocks skew $lane $direction"
        set offsets {}
        foreach name $registers {
            set value [dict get $arrival $name]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                lappend offsets [list [expr {$value - $reference}] $name]
            }
        }
        if {[llength $offsets] == 0 || [llength $offsets] < [llength $registers]} {
            puts [format "CLOCK %s %s %d registers, %d without a clock arrival FAIL" $corner $label \
                      [llength $registers] [expr {[llength $registers] - [llength $offsets]}]]
            incr failed
            continue
        }
        set offsets [lsort -real -index 0 $offsets]
        set low [lindex $offsets 0]
        set high [lindex $offsets end]
        set worst [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
        set ok [expr {abs([lindex $worst 0]) <= $allowance}]
        puts [format "CLOCK %s %s %d min %.1f max %.1f limit %.1f ps worst %s %s" $corner $label [llength $offsets] \
                  [lindex $low 0] [lindex $high 0] $allowance [lindex $worst 1] [expr {$ok ? "PASS" : "FAIL"}]]
        incr failed [expr {!$ok}]
    }
}

puts "CLOCK $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
