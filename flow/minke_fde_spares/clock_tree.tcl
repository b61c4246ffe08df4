source $::env(MINKE_FDE_ROOT)/flow/minke_fde_gated/clock_tree.tcl
source $::env(MINKE_FDE_ROOT)/flow/spares/flops_off_tree.tcl
