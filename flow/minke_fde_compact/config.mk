include $(MINKE_FDE_ROOT)/flow/minke_fde_spares/config.mk

# DESIGN
# The compact grade runs at 888.9 ps, with the flow's free scan enable budgeted against
# both clocks.
export SDC_FILE = $(MINKE_FDE_ROOT)/constraints/minke_fde_compact_func.sdc

# LIBRARIES
# The fast RTL has margin at 888.9 ps, so SLVT is not offered. LVT comes first.
export ASAP7_USE_VT = LVT RVT

# FLOORPLAN
# The die is two compact lanes high with the north strip, its width the grid width nearest
# 1.25 times the height. The CEF SRAM stands 6.72 um above the guard-interval SRAM, which
# leaves the 99 rx pins their M4 gap at any lane height.
export TOP_WIDTH_NEAREST = 1
export TOP_CEF_GAP = 6.72

# CLOCK TREE
export TOP_SDC = $(MINKE_FDE_ROOT)/constraints/minke_fde_compact_func.sdc
# The lanes' scan outputs are padded by the reference difference measured in this top:
# the mean clk arrival of all its registers, the lanes' included, lies 9.3 ps after that
# of the top's own at SS in flat timing (the view check's reference figure).
export TOP_SCAN_OUT_MARGIN = 9.3
# The spare flops are sinks of the tree builder. After the tree the hooks trim its
# branches, tap the reference SRAMs' gates and size the lanes' clock drivers, so that
# every top sink of clk lies within the lanes' band at both corners, and then check it.
# Times are at the slow corner. A sink's edge stays within 60 ps there, about 41 ps at
# TT, inside sign-off's clock pin limit. The tap stage delay only ranks the taps that
# are then timed. Taps load their nets through the smallest inputs.
export PRE_CTS_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_tree.tcl
export POST_CTS_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_compact/clock_repair.tcl
export TOP_LANE_VIEW_SLOW = $(LANE_LIB_SLOW)
export TOP_LANE_VIEW_FAST = $(LANE_LIB_FAST)
export TOP_CLOCK_BUFFER_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export TOP_BRANCH_TOLERANCE = 2
export TOP_RETAP_TOLERANCE = 4
export TOP_TAP_STAGE_DELAY = 40
export TOP_TAP_CANDIDATES = 6
export TOP_TAP_REPEATER_DISTANCE = 60
export TOP_TAP_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
export TOP_DRIVER_CELLS = BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export TOP_REPEATER_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export TOP_SRAM_LEAF_CELLS = BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export TOP_TAP_ALLOWANCE = 3
export TOP_TAP_DISTURBANCE = 0.5
export TOP_CLOCK_SINK_SLEW = 60
# The lane view that the flow writes gives a band 11 to 15 ps a side narrower at SS and
# 6 to 9 ps at FF than the view that sign-off writes from its own extraction (released
# lanes), so a sink may lie 8 ps outside the flow's band at slow and 3 ps at fast and
# still keep 3 ps inside sign-off's.
export TOP_CLOCK_BAND_TOLERANCE = 8 3
export TOP_AXI_MIDPOINT_TOLERANCE = 3

# PLACEMENT
# The scan chains are stitched after the first placement. Release 1.4's RTL has 1,401
# clk flops in the top and its ports allow no third clk chain, so one chain holds 701
# (7.01 us a load at 100 MHz).
export TOP_SCAN_CHAIN_LIMIT = 701

# GLOBAL ROUTE
# The design is routed once and the tree balanced again on the routed wires before the
# flow's own route and repair, whose end reach and output take-back are release 1.3's.
export PRE_GLOBAL_ROUTE_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_compact/route_balance.tcl
export POST_GLOBAL_ROUTE_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_compact/route_check.tcl
