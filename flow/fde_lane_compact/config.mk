include $(FDE_LANE_ROOT)/flow/fde_lane_spares/config.mk

# LIBRARIES
# The compact grade closes the fast RTL at 888.9 ps, which it was written to meet at
# 800 ps, so SLVT is not offered and LVT still comes first.
export ASAP7_USE_VT = LVT RVT

# FLOORPLAN
# The outline was chosen from placed and globally routed trials and is frozen with its
# starting utilization, which the floorplan check holds within half a point. The
# 888.9 ps constraints replace the synthesis constraints once the floorplan is built,
# which they equal.
export LANE_OUTLINE = 96.768 69.12
export LANE_UTILIZATION = 65.4
export LANE_SDC = $(FDE_LANE_ROOT)/constraints/fde_lane_func.sdc

# PLACEMENT
# The ECO is in the RTL, and the spare pool serves later fixes, so no ECO room is kept.
export PLACE_DENSITY = 0.74
export LANE_ECO_REGISTERS =

# CLOCK TREE
export LANE_ECO_STAGES =

# GLOBAL ROUTE
# With no SLVT cells there is nothing for the fast grade's recovery to swap back.
export POST_GLOBAL_ROUTE_TCL =
