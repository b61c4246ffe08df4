read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and their pins are left out, so that the cells and SRAMs show.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -resolution 0.15 $::env(PICTURE_FILE)
