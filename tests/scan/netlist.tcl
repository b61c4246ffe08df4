# DATABASE
# SCAN_EDITS is the bad input of the check's case, applied to the database.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SCAN_DB)
foreach edit [env_var_or_empty SCAN_EDITS] {
    source $edit
}

# NETLIST
# Taps and fill have no function and no model.
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $::env(SCAN_NETLIST)
