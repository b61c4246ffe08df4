include $(FDE_LANE_ROOT)/flow/fde_lane/config.mk

# CLOCK TREE
# Every SRAM is clocked through its own clock gate, and the gate drives the macro's clock
# pin through a leaf buffer that the hook places beside the pin before the tree is built.
# The repair after the tree is release 1.0's, with a hold margin at the input ports.
export PRE_CTS_TCL = $(FDE_LANE_ROOT)/flow/fde_lane_gated/clock_tree.tcl
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export POST_CTS_TCL = $(FDE_LANE_ROOT)/flow/fde_lane_gated/clock_repair.tcl
export LANE_PORT_HOLD_MARGIN = 10

# FLOORPLAN
# The gated lane drops into release 1.0's place in the chip, so its outline is the
# frozen one and is not searched again from the cell area.
export LANE_OUTLINE = 106.704 75.6
