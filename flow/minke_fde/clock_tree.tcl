source [file join [file dirname [info script]] geometry.tcl]

set block $::floorplan::block

# CLOCK WIRES
# The tree is estimated on M5, where its trunks run, and not at the platform's mean
# clock wire of 51 ohm/um.
set_wire_rc -clock -layer M5

# FENCES
# The fences have placed the strips' logic and are dissolved here. Clock and repair
# buffers join no group, and the legalizer would otherwise move every one of them that
# lands inside a fence out of it, across the die if need be.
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

# REFERENCE SRAM CLOCKS
# The tree builder puts SRAMs and hardened blocks on one macro tree, balanced to the
# lanes' internal insertion delay, which would clock the reference SRAMs far ahead of the
# registers that they read into. Their clock pins leave the clock net here, so that the
# macro tree holds the lanes alone, and join a leaf of the register tree after the tree
# is built.
set ::reference_clocks {}
foreach sram $::floorplan::references {
    set iterm [$sram findITerm clk]
    lappend ::reference_clocks $iterm [$iterm getNet]
    $iterm disconnect
    puts "Clock pin of [$sram getName] taken off [[lindex $::reference_clocks end] getName]"
}
