read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names [lmap name [split [read $file] \n] {expr {[string trim $name] eq "" ? [continue] : [string trim $name]}}]
    close $file
    return $names
}
set spares [read_names $::env(PICTURE_SPARES)]
set nets [read_names $::env(PICTURE_NETS)]
puts "Picture: [llength $spares] spares used, [llength $nets] nets changed"

# VIEW
# Only the changed nets keep their wires, and fill and supply pins are taken out of this
# session's copy, so that the spares and the change show.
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
    if {$wire ne "NULL" && [$net getName] ni $nets} {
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
    foreach name $::spares {
        gui::highlight_inst $name 0
    }
    foreach name $::nets {
        gui::highlight_net $name 2
    }
    # the north half, where every part of the change lies
    set die [$::block getDieArea]
    set units [$::block getDbUnitsPerMicron]
    set area [list 0 [expr {[$die yMax] / $units / 2}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
    save_image -area $area -resolution 0.06 $::env(PICTURE_FILE)
}
gui::show draw false
