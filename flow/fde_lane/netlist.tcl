# DATABASE
# NETLIST_EDITS is the bad input of the check's case, applied to the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_DB)
foreach edit [env_var_or_empty NETLIST_EDITS] {
    source $edit
}

# NETLIST
# The equivalence check leaves the scan outputs out, and reads no taps or fill.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $::env(NETLIST_FILE)
