source $::env(MINKE_FDE_ROOT)/flow/minke_fde_spares/output_takeback.tcl

# CLOCK BAND REPORT
# The clock sinks are listed again on the flow's own global route, which moves them by a
# few ps from the balance before it. The tree is held to the band at the end of the tree
# stage, and the routed layout at sign-off.
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_band.tcl
estimate_parasitics -global_routing
set band_report 5_global_route_clock_band.rpt
set band_stop 0
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_check.tcl
