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

# REPAIR
# The repair stops at its margins, and at release 1.0's 5 and 15 ps the gated lane came
# out of sign-off at +5.2 ps of setup and +7.8 ps of hold, under release 1.0's +14.0 and
# +12.0 ps. It aims 10 ps higher on setup and 5 ps higher on hold. The ECO's logic is
# already in the gated RTL, so no setup is held back on its stages.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 20
export LANE_ECO_SETUP_MARGIN = 0
