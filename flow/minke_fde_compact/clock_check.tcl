# CLOCK BAND CHECK
# Every top sink of clk is held to the lanes' band (the earliest early to the latest late
# lane register arrival, from the lane view) at both corners, and axi_clk's earliest and
# latest sinks to its registers' mean arrival. The lane view that the flow reads has a
# narrower band than the one that sign-off writes from its own extraction, by 11 to 15 ps
# a side at SS and 6 to 9 ps at FF in the released lanes, so a sink may lie outside the
# flow's band by TOP_CLOCK_BAND_TOLERANCE (slow, fast). Every sink outside is written to
# the report and the 20 furthest beyond the tolerance to the log. A sink beyond the
# tolerance, or an axi_clk midpoint further than TOP_AXI_MIDPOINT_TOLERANCE from the
# mean, stops the flow where band_stop is set.
set report [open $::env(REPORTS_DIR)/$band_report w]
set band_failures 0
foreach scene {slow fast} tolerance $::env(TOP_CLOCK_BAND_TOLERANCE) {
    lassign [lane_band $scene] low high
    puts $report [format "%s: lanes' band %.1f to %.1f ps, tolerance %.1f ps" $scene $low $high $tolerance]
    set outside {}
    foreach sink [top_sinks clk] {
        lassign $sink pin kind
        lassign [edge_arrival $pin $scene] early late
        set excess [expr {max($low - $early, $late - $high)}]
        if {$excess > 0.0} {
            lappend outside [list $excess [get_full_name $pin] $kind $early $late]
        }
    }
    set worst 0.0
    set beyond 0
    foreach entry [lsort -real -decreasing -index 0 $outside] {
        lassign $entry excess name kind early late
        set worst [expr {max($worst, $excess)}]
        set side [expr {$early < $low ? "early" : "late"}]
        puts $report [format "  %-60s %-8s %7.1f %7.1f  %s by %.1f ps" $name $kind $early $late $side $excess]
        if {$excess > $tolerance} {
            incr beyond
            if {$beyond <= 20} {
                puts [format "Clock sink beyond the lanes' band at %s: %s (%s) %.1f/%.1f ps, %s by %.1f ps" \
                    $scene $name $kind $early $late $side $excess]
            }
        }
    }
    incr band_failures $beyond
    puts [format "Clock band at %s: lanes %.1f to %.1f ps, %d top sinks outside, %d beyond the tolerance of %.1f ps, by %.1f ps at most" \
        $scene $low $high [llength $outside] $beyond $tolerance $worst]

    set sum 0.0
    set count 0
    set lows {}
    set highs {}
    foreach sink [top_sinks axi_clk] {
        lassign $sink pin kind
        lassign [edge_arrival $pin $scene] early late
        lappend lows $early
        lappend highs $late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set midpoint [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2.0 - $mean}]
    set line [format "Clock axi_clk at %s: sinks %.1f to %.1f ps about a mean of %.1f ps, midpoint %+.1f ps (tolerance %.1f ps)" \
        $scene [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $mean $midpoint $::env(TOP_AXI_MIDPOINT_TOLERANCE)]
    puts $line
    puts $report $line
    if {abs($midpoint) > $::env(TOP_AXI_MIDPOINT_TOLERANCE)} {
        incr band_failures
    }
}
close $report
if {$band_failures > 0 && $band_stop} {
    utl::error FLW 986 "$band_failures clock sinks or midpoints beyond their tolerance"
}
