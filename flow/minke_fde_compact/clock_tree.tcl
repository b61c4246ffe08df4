# SPARE FLOPS AS SINKS
# The spare flops stay on their clock nets and the tree builder clocks them as it does
# the registers. Joined after the tree one stage behind a leaf, release 1.3's came 30 to
# 80 ps after every lane register, and a tap of their own on a trunk, needed for a
# cluster 100 um or more from any leaf, loads that trunk and moves its registers.
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_gated/clock_tree.tcl
