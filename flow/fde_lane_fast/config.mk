include $(FDE_LANE_ROOT)/flow/fde_lane_gated/config.mk

# LIBRARIES
# SLVT is offered to the repair. Synthesis keeps LVT and RVT, and LVT
# still comes first, so flops and clock buffers stay LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# FLOORPLAN
# The synthesis constraints reach the floorplan, and the fast grade's constraints, with
# clk at 800 ps and the same 55/45 split of it, replace them once the floorplan is built.
export POST_FLOORPLAN_TCL = $(FDE_LANE_ROOT)/flow/fde_lane_fast/floorplan.tcl
export LANE_SDC = $(FDE_LANE_ROOT)/constraints/fde_lane_fast_func.sdc

# GLOBAL ROUTE
# SLVT cells go back to LVT wherever the routed lane keeps this much setup slack without
# them, which holds the level well inside the specification's SLVT share.
export POST_GLOBAL_ROUTE_TCL = $(FDE_LANE_ROOT)/flow/fde_lane_fast/vt_recovery.tcl
export VT_RECOVERY_MARGIN = 25
