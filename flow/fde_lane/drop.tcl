# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# POWER
# An estimate before the workload exists: every input toggles 0.1 times a cycle, and
# each SRAM takes the requirements' 4 mW.
set_power_activity -input -activity $::env(DROP_ACTIVITY)
report_power -corner slow > $::env(DROP_FOLDER)/power.rpt
foreach sram [get_cells -filter "ref_name == fakeram7_256x32" *] {
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $::env(DROP_SRAM_W) -corner slow
}

# DROP
# Fed over the M5 supply pins, as the top feeds them.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $::env(DROP_FOLDER)/$net.csv
}
