# SPARE FLOPS OFF THE TREE
# The spare flops are taken off their clock nets while the tree is built, so that the
# tree is planned for the design's registers alone, and each joins a leaf of its clock
# after the tree (flops_on_tree.tcl).
global spare_flop_clocks
set spare_flop_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_.+_flop_[0-9]+$} [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm $::env(SPARE_CLOCK_PIN)]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 974 "spare flop [$inst getName] has no clock"
    }
    lappend spare_flop_clocks [$inst getName] [$net getName]
    $iterm disconnect
}
puts "Spare flops taken off the clock nets for the tree: [expr {[llength $spare_flop_clocks] / 2}]"
