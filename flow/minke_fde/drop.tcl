# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform's rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# An estimate before the workload: every input toggles 0.1 times a cycle, each reference
# SRAM takes the requirements' 9 mW and each lane copy the power of the lane's own run.
set_power_activity -input -activity $::env(DROP_ACTIVITY)
report_power -corner slow > $::env(DROP_FOLDER)/power.rpt
foreach sram [get_cells -filter "ref_name == fakeram_256x128" *] {
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $::env(DROP_SRAM_W) -corner slow
}
foreach lane [get_cells -filter "ref_name == fde_lane" *] {
    set_pdnsim_inst_power -inst [get_full_name $lane] -power $::env(DROP_LANE_W) -corner slow
}

# DROP
# Fed at the bump pads of the bump map.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $::env(DROP_FOLDER)/$net.vsrc \
        -voltage_file $::env(DROP_FOLDER)/$net.csv
}
