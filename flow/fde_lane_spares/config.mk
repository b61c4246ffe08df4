include $(FDE_LANE_ROOT)/flow/fde_lane_fast/config.mk

# SPARES
# Clusters of spare cells join the globally placed lane ahead of the placement repair.
# Each cluster holds every type below, with the tie cell that holds its inputs. The flop
# is the design's scan flop. The reach aim leaves 8 um of the 30 um reach for the
# cluster's own width, legalization and the cells that repair and the tree add later.
export PRE_RESIZE_TCL = $(FDE_LANE_ROOT)/flow/spares/insert.tcl
export SPARE_CELLS = inv INVx2_ASAP7_75t_R 3 low buf BUFx2_ASAP7_75t_R 2 low \
    nand2 NAND2x1_ASAP7_75t_R 2 low nor2 NOR2x1_ASAP7_75t_R 2 high \
    aoi21 AOI21x1_ASAP7_75t_R 2 low oai21 OAI21x1_ASAP7_75t_R 2 high \
    xor2 XOR2x1_ASAP7_75t_R 1 low xnor2 XNOR2x1_ASAP7_75t_R 1 high \
    flop SDFHx1_ASAP7_75t_R 4 low tielo TIELOx1_ASAP7_75t_R 1 - tiehi TIEHIx1_ASAP7_75t_R 1 -
export SPARE_CLUSTER_ROWS = 3
export SPARE_REACH = 22
export SPARE_PHASES = 4
export SPARE_CLOCK = clk
