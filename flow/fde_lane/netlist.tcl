# Writes the netlist of a lane database for the equivalence check, without taps and
# fill and without the scan outputs, which the check leaves out. NETLIST_EDITS names
# scripts that are sourced on the database first (the bad input of the check's case).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_DB)
foreach edit [env_var_or_empty NETLIST_EDITS] {
    source $edit
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $::env(NETLIST_FILE)
