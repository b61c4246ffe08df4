# FROZEN SYNTHESIS NETLIST
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_FROZEN_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(ECO_SCRIPTS)/netlist_patch.tcl

# PATCH
# The same patch as in the routed lane, without placement, fences or scan.
set block [ord::get_db_block]
lassign [eco::patch $block $::env(ECO_NETLIST) $::env(ECO_FREE_PORTS) $::env(ECO_INVERTER) 0] added removed registers
puts "ECO synthesis netlist: [llength $registers] registers patched, [llength $added] cells added, [llength $removed] removed"

# NETLIST
write_verilog $::env(ECO_PATCHED_NETLIST)
write_db $::env(ECO_PATCHED_DB)
