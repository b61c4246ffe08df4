include $(MINKE_FDE_ROOT)/flow/minke_fde_gated/config.mk

# DESIGN
# The fast grade's constraints have clk at 800 ps and axi_clk at 1600 ps. The outside
# delays of the ports are the neighbours' and stay as they are.
export SDC_FILE = $(MINKE_FDE_ROOT)/constraints/minke_fde_fast_func.sdc

# LIBRARIES
# SLVT is offered to the repair after placement, as in the fast lane. LVT comes first.
export ASAP7_USE_VT = LVT RVT SLVT

# CLOCK TREE
export TOP_SDC = $(MINKE_FDE_ROOT)/constraints/minke_fde_fast_func.sdc

# GLOBAL ROUTE
# Hold buffers that global route's repair leaves on input port paths beyond the hold
# aim are taken back where those paths miss the setup aim. The aims are read in the
# flow's constraints, whose port hold uncertainty is TOP_PORT_HOLD_MARGIN above
# sign-off's, so a hold aim of 0 ps stands for 10 ps at sign-off. The hold buffers are
# 11 to 17 ps at FF, and a higher aim left the worst decision paths at +3.6 ps of setup.
export POST_GLOBAL_ROUTE_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_fast/hold_takeback.tcl
export TOP_TAKEBACK_PORTS = dec_valid dec_first dec_data* rx_valid rx_first rx_cef rx_data*
export TOP_TAKEBACK_SETUP_AIM = 40
export TOP_TAKEBACK_HOLD_AIM = 0
