# FIRST PLACEMENT
# A global placement without timing, for the scan chains and the ECO room.
log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(LANE_FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(LANE_FLOW_SCRIPTS)/eco_room.tcl
