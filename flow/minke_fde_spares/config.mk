include $(MINKE_FDE_ROOT)/flow/minke_fde_fast/config.mk

# SPARES
# As in the lane, with the channels and margins, where repair strings its repeaters
# after the spares are in, and the register file's fence, over which it spreads the AXI
# buffer trees, counted as placed cells. The top's cells lie in long
# strips, so it needs about three clusters for every one of the lane's, each serving fewer
# cells, and a cluster holds one gate of each two-input and AOI or OAI type. The register
# file, the distribution and collection logic are the top's control, where the pool is
# denser, and the register file's clusters hold flops on axi_clk for its own chain.
export PRE_RESIZE_TCL = $(MINKE_FDE_ROOT)/flow/spares/insert.tcl
export SPARE_CELLS = inv INVx2_ASAP7_75t_R 2 low buf BUFx2_ASAP7_75t_R 2 low \
    nand2 NAND2x1_ASAP7_75t_R 1 low nor2 NOR2x1_ASAP7_75t_R 1 high \
    aoi21 AOI21x1_ASAP7_75t_R 1 low oai21 OAI21x1_ASAP7_75t_R 1 high \
    xor2 XOR2x1_ASAP7_75t_R 1 low xnor2 XNOR2x1_ASAP7_75t_R 1 high \
    flop SDFHx1_ASAP7_75t_R 2 low tielo TIELOx1_ASAP7_75t_R 1 - tiehi TIEHIx1_ASAP7_75t_R 1 -
export SPARE_CLUSTER_ROWS = 3
export SPARE_REACH = 24
export SPARE_DENSE_REACH = 18
export SPARE_DENSE_GROUPS = register_file west east
export SPARE_CHANNEL_WIDTH = 16
export SPARE_FENCE_GROUPS = register_file
export SPARE_PHASES = 4
export SPARE_CLOCK = clk
export SPARE_CLOCK_GROUPS = register_file axi_clk

# CLOCK TREE
# As sinks of the tree builder, the spare flops in the channels and margins gave the
# core tree a trunk of smaller buffers, and the guard-interval registers at the lanes'
# inputs came 39 ps later than in release 1.2, over the 40 ps skew limit. They are held
# off the tree while it is built and join the nearest leaf of their clock after it.
export PRE_CTS_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_spares/clock_tree.tcl
export POST_CTS_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_spares/clock_repair.tcl
export SPARE_CLOCK_PIN = CLK
export TOP_SCAN_OUT_MARGIN = 60

# GLOBAL ROUTE
# The repair at global route closes every end that it can reach, not only the worst. The
# hold take-back covers the scan outputs as well as the input ports.
export PRE_GLOBAL_ROUTE_TCL = $(MINKE_FDE_ROOT)/tools/repair_reach.tcl
export POST_GLOBAL_ROUTE_TCL = $(MINKE_FDE_ROOT)/flow/minke_fde_spares/output_takeback.tcl
export TOP_TAKEBACK_OUTPUTS = scan_out*
