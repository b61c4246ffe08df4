# The functional constraints of the block at 888.9 ps, as signed off for release 1.0.
set base [file join [file dirname [info script]] minke_fde_func.sdc]
if {![file exists $base]} {
    # Synthesis in the layout flow reads a copy of this file from its results folder.
    set base [file join $::env(MINKE_FDE_ROOT) constraints minke_fde_func.sdc]
}
source $base

# SCAN ENABLE IN THE FLOW
# The layout flow leaves the enable free and timed. It reaches registers and clock gates
# on both clocks, so it is budgeted against axi_clk as well, with the same 400 ps, as the
# scan_en context budgets it against both. Budgeted against clk alone, its paths into the
# register file missed by up to 69 ps in release 1.3's flow.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$register -max 400.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$register -min 0.0 -add_delay [get_ports scan_en]
}
