source [file join [file dirname [info script]] session.tcl]

# CONSTRAINTS
# The context's constraints as signed off, with the tree built.
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrivals $name [mean_clock_arrival $name]
}

# BUDGETS AGAINST THE CLOCK PORTS
# Sign-off counts each port budget from the mean clock arrival of the level's own
# registers, through a reference pin inside the level. Here that arrival is added to every
# input delay and taken from every output delay, so that the file needs neither the
# registers nor sign-off's procedures, and times a view as a single instance as it times
# the layout.
set written $::env(VIEW_PORT_SDC).written
write_sdc $written
set source [open $written]
set lines [split [read $source] "\n"]
close $source
set reference {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
set out [open $::env(VIEW_PORT_SDC) w]
puts $out "# [file tail $::env(VIEW_PORT_SDC)]: the budgets count from the mean register clock arrival\
    at $corner, [join [lmap {name arrival} $arrivals {format "%s %.3f ps" $name $arrival}] {, }]."
foreach line $lines {
    if {[regexp $reference $line -> command direction delay clock before after]} {
        set arrival [dict get $arrivals $clock]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\] %s %s" $command $delay $clock $before $after]
    }
    if {[string match "*-reference_pin*" $line]} {
        error "no rule for the reference pin in: $line"
    }
    puts $out $line
}
close $out
file delete $written
puts [format "%s: mean register clock arrival %s" [file tail $::env(VIEW_PORT_SDC)] $arrivals]
