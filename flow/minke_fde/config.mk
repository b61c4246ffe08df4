TOP_FLOW = $(MINKE_FDE_ROOT)/flow/minke_fde
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
REFERENCE_LEF = $(PLATFORM_HOME)/lef/fakeram_256x128.lef
REFERENCE_LIB = $(PLATFORM_HOME)/lib/NLDM/fakeram_256x128.lib

# DESIGN
export DESIGN_NAME = minke_fde
export DESIGN_NICKNAME = minke_fde
export PLATFORM = asap7
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(MINKE_FDE_ROOT)/constraints/minke_fde_func.sdc

# LIBRARIES
# The lane views come from the lane's own build, one Liberty file for each corner.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW) $(REFERENCE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST) $(REFERENCE_LIB)
export ADDITIONAL_LEFS = $(LANE_LEF) $(REFERENCE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW) $(REFERENCE_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export TOP_ASPECT = 1.25
export TOP_CHANNEL_LIMIT = 12
export TOP_SOUTH_MARGIN = 4.32
export TOP_EAST_MARGIN = 4.32
export TOP_KEEPOUT = 40 30
export TOP_KEEPOUT_HALO = 5
export TOP_KEEPOUT_MARGIN = 2
export TOP_WEST_CHANNEL = 10

# PINS
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl
export TOP_PIN_TRACKS = 2
export TOP_WEST_PIN_MARGIN = 1.0

# MACROS
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TOP_LANES = u_lane0 u_lane1 u_lane2 u_lane3
export TOP_CEF_PATTERN = *cef*
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_ORIGIN = 21.2 15

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/first_placement.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/fence_buffers.tcl
export TOP_GUARD_CELLS = u_bin_dist.lane_ref_* u_bin_dist.decision_* u_bin_dist.dec_* u_bin_dist.u_gate_dec.*
export TOP_MACRO_FENCES = u_gi_ram.*/rd_out* guard u_*_ram.* west
# The timing-driven placer repairs only in its model, since buffers that it kept would
# join no fence and be placed outside every strip.
export GPL_KEEP_OVERFLOW = 0
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The tree's skew bound and the kept clock gates come with the tools' settings. Timing is
# repaired in the hook, after the constraints are read again with the tree built.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export TOP_SDC = $(MINKE_FDE_ROOT)/constraints/minke_fde_func.sdc
export TOP_AXI_CLOCK_BUFFERS = 40

# REPAIR
# Hold is repaired at both corners, with a margin for flat timing across the levels.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
export TOP_PORT_HOLD_MARGIN = 10
# Slew is repaired 20% inside the limits, because the long nets of the scan enable's
# tree came out up to 15% slower extracted than estimated.
export SLEW_MARGIN = 20

# ROUTING
# Signals stay on M2 to M7. M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# FINISH
# The lane's GDS is merged into the top's. The reference SRAMs have no layout in the kit.
export ADDITIONAL_GDS = $(LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
