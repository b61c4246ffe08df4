include $(MINKE_FDE_ROOT)/flow/minke_fde/config.mk

# CLOCK TREE
# The reference SRAMs are clocked through their own clock gates. The hooks take each
# gate's clock input off the tree, as release 1.0 took the macro's clock pin, and join it
# to the register tree once the tree is built.
export PRE_CTS_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_gated/clock_tree.tcl
export POST_CTS_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_gated/clock_repair.tcl
export TOP_FLOW_SCRIPTS = $(TOP_FLOW)
