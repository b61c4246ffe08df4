source $::env(TOP_FLOW_SCRIPTS)/geometry.tcl

set block $::floorplan::block

# CLOCK WIRES
# The tree is estimated on M5, where its trunks run.
set_wire_rc -clock -layer M5

# FENCES
# The fences have placed the strips' logic and are dissolved here, as in release 1.0.
set dissolved 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr dissolved
}
puts "Fences dissolved: $dissolved"

# REFERENCE SRAM CLOCK GATES
# The tree builder would put each reference SRAM's gate on the macro tree, balanced to
# the lanes' internal insertion delay, far ahead of the registers that the SRAM reads
# into. The gate's clock input leaves the clock net here and joins the register tree
# after it is built. The macro's own pin stays on the gate, so that it is never clocked
# past its gate.
set ::reference_gates {}
foreach sram $::floorplan::references {
    set gate ""
    foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 951 "clock pin of [$sram getName] is not driven by a clock gate"
    }
    set iterm [$gate findITerm CLK]
    lappend ::reference_gates $sram $iterm [$iterm getNet]
    $iterm disconnect
    puts "Clock input of [$gate getName], the gate of [$sram getName], taken off [[lindex $::reference_gates end] getName]"
}
