read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# FROZEN CELLS
# Names are compared without DEF escapes, which the two sides need not write alike.
proc plain {name} {
    string map {\\ {}} $name
}
set frozen [dict create]
set def [open $::env(PICTURE_FROZEN_DEF)]
set inside 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set frozen [plain $name] $master
    }
}
close $def
if {[dict size $frozen] == 0} {
    utl::error FLW 930 "no cells in $::env(PICTURE_FROZEN_DEF)"
}

# NEW AND RESIZED CELLS
# New cells are drawn red and resized ones yellow. Fill is left out.
set block [ord::get_db_block]
set added {}
set resized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
        continue
    }
    set name [plain [$inst getName]]
    if {![dict exists $frozen $name]} {
        lappend added [$inst getName]
    } elseif {[dict get $frozen $name] ne $master} {
        lappend resized [$inst getName]
    }
}
puts "Picture: [llength $added] cells added, [llength $resized] resized"

# VIEW
# Wires, supply pins and fill are taken out of this session's copy, so that the cells and
# the marks show.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}

# The marks can only be drawn inside the viewer, which is shown without a window.
proc draw {} {
    foreach name $::added {
        gui::highlight_inst $name 4
    }
    foreach name $::resized {
        gui::highlight_inst $name 1
    }
    save_image -resolution 0.1 $::env(PICTURE_FILE)
}
gui::show draw false
