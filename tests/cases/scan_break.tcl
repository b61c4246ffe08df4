# The middle flop of scan chain 1 takes its scan input straight from scan_in[1], so
# the first half of the chain is cut out.
set block [ord::get_db_block]
set start [[$block findBTerm {scan_in[1]}] getNet]

# CHAIN ORDER
# Followed from the port through each flop's QN. Repair may put buffers and inverter
# pairs on a link, so the next scan input is sought through them.
proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return "NULL"
}

set flops {}
set flop [next_flop $start]
while {$flop ne "NULL" && [llength $flops] < 1000} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
}
if {[llength $flops] < 2} {
    error "scan chain 1 was not found"
}

# CUT
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set scan_input [$middle findITerm SI]
$scan_input disconnect
$scan_input connect $start
puts "Scan chain 1 cut at [$middle getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops]"
