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
export TOP_SCAN_OUT_MARGIN = 10

# PLACEMENT
# The scan chains are stitched after the first placement. Release 1.4's RTL has 1,401
# clk flops in the top and its ports allow no third clk chain, so one chain holds 701
# (7.01 us a load at 100 MHz).
export TOP_SCAN_CHAIN_LIMIT = 701
