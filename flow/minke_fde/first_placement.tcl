# FIRST PLACEMENT
# A global placement without timing, inside the fences, to order the scan chains by
# location. The placement stage proper starts again from the stitched netlist.
log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
