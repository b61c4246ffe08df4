source $::env(LANE_FLOW_SCRIPTS)/scan_swap.tcl

# CONSTRAINTS FROM PLACEMENT ON
# The floorplan's repair sizes the synthesized netlist before placement, and it does so
# to the synthesis constraints of 888.9 ps, as for release 1.1, because at 800 ps it grew
# the cells past the starting utilization. The fast grade's constraints take over here.
read_sdc $::env(LANE_SDC)
