LANE_FLOW = $(FDE_LANE_ROOT)/flow/fde_lane
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
SRAM_LEF = $(PLATFORM_HOME)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_HOME)/lib/NLDM/fakeram7_256x32.lib

# DESIGN
export DESIGN_NAME = fde_lane
export DESIGN_NICKNAME = fde_lane
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/fde_lane.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FDE_LANE_ROOT)/constraints/fde_lane_func.sdc

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept out of the lane.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export LANE_UTILIZATION = 54
export LANE_ASPECT = 1.40
export LANE_CORE_MARGIN = 0.432 0.54
export LANE_OUTLINE =
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export LANE_SRAM_ORDER = g_received*0* g_received*1* g_estimate*0* g_estimate*1* g_received*2*
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# TAPS
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl

# GRID
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# PINS
export POST_PDN_TCL = $(LANE_FLOW)/post_pdn.tcl
export LANE_PIN_PITCH = 0.288
export LANE_PIN_EAST_MARGIN = 1.0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/first_placement.tcl
export LANE_FLOW_SCRIPTS = $(LANE_FLOW)
export PLACE_DENSITY = 0.64
export LANE_ECO_REGISTERS = u_equalizer.u_reciprocal.*_13* u_equalizer.*_20*
export LANE_ECO_DENSITY = 35
export LANE_ECO_CLEARANCE = $(MACRO_ROWS_HALO_X)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The tree's skew bound and the kept clock gates come with the tools' settings. Timing is
# repaired in the hook, after the constraints are read again with the tree built.
export PRE_CTS_TCL = $(LANE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/clock_repair.tcl
export LANE_SDC = $(FDE_LANE_ROOT)/constraints/fde_lane_func.sdc
export LANE_ECO_STAGES = u_equalizer.den_12* u_equalizer.u_reciprocal.*_13* u_equalizer.scaled_*_20*
export LANE_ECO_SETUP_MARGIN = 180

# REPAIR
# Hold is repaired at the fast corner with a margin for the top's flat timing.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
