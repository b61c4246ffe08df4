COMPACT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# COMPACT DERIVATIVE
# Release 1.6 is release 1.4's function at 888.9 ps in an outline at least 12% smaller
# than release 1.0's, with a spare pool at both levels. Its RTL is the metal copy (the
# fast RTL with metal/rtl.patch) and its testbench the metal copy of the ECO'd testbench.
# The lane is synthesized as the fast lane is, to the 888.9 ps constraints at high
# effort, and the flow is the spares flow with the compact settings last.

# LANE
FDE_LANE_COMPACT_BUILD ?= $(COMPACT_ROOT)/build/fde_lane_compact
LANE_COMPACT_RESULTS = $(FDE_LANE_COMPACT_BUILD)/results/asap7/fde_lane/base
LANE_COMPACT_VIEWS = $(FDE_LANE_COMPACT_BUILD)/views
LANE_COMPACT_CONFIG = $(COMPACT_ROOT)/flow/fde_lane_compact/config.mk
LANE_COMPACT_SDC = $(COMPACT_ROOT)/constraints/fde_lane_func.sdc
LANE_COMPACT_SETTINGS = $(COMPACT_ROOT)/flow/fde_lane/config.mk $(COMPACT_ROOT)/flow/fde_lane_gated/config.mk \
    $(COMPACT_ROOT)/flow/fde_lane_fast/config.mk $(COMPACT_ROOT)/flow/fde_lane_spares/config.mk $(LANE_COMPACT_CONFIG)
lane_compact = $(MAKE) --no-print-directory -f $(COMPACT_ROOT)/flow/fde_lane.mk \
    FDE_LANE_DESIGN=$(COMPACT_ROOT)/compact/fde_lane.json FDE_LANE_BUILD=$(FDE_LANE_COMPACT_BUILD) FDE_LANE_SYNTH_MORE_EFFORT=1 \
    FDE_LANE_SDC=$(LANE_COMPACT_SDC) FDE_LANE_SYNTH_SDC=$(LANE_COMPACT_SDC) \
    LANE_CONFIG=$(LANE_COMPACT_CONFIG) LANE_LAYOUT_VT="L R" LANE_SETTINGS="$(LANE_COMPACT_SETTINGS)" \
    LANE_CTS_HOOKS="$(COMPACT_ROOT)/flow/fde_lane_gated/clock_tree.tcl $(COMPACT_ROOT)/flow/fde_lane_gated/clock_repair.tcl" \
    LANE_FLOORPLAN_HOOKS=$(COMPACT_ROOT)/flow/fde_lane_fast/floorplan.tcl LANE_RESIZE_HOOKS=$(SPARE_INSERTION) $(1)

.PHONY: fde_lane_compact-place fde_lane_compact-cts fde_lane_compact-grt fde_lane_compact-final fde_lane_compact-report
fde_lane_compact-place fde_lane_compact-cts fde_lane_compact-grt fde_lane_compact-final fde_lane_compact-report \
fde_lane_compact-report-cts fde_lane_compact-report-grt fde_lane_compact-report-final fde_lane_compact-check \
fde_lane_compact-picture fde_lane_compact-picture-routed: metal-rtl
	$(call lane_compact,$(patsubst fde_lane_compact-%,fde_lane-%,$@) \
	    FDE_LANE_PICTURE=$(COMPACT_ROOT)/runs/fde_lane_compact_placed.png \
	    FDE_LANE_ROUTED_PICTURE=$(COMPACT_ROOT)/runs/fde_lane_compact_routed.png)

# TOP
# The top's own flow and settings, in build/minke_fde_compact, on the compact lane's views.
MINKE_FDE_COMPACT_BUILD ?= $(COMPACT_ROOT)/build/minke_fde_compact
TOP_COMPACT_RESULTS = $(MINKE_FDE_COMPACT_BUILD)/results/asap7/minke_fde/base
TOP_COMPACT_CONFIG = $(COMPACT_ROOT)/flow/minke_fde_compact/config.mk
TOP_COMPACT_SDC = $(COMPACT_ROOT)/constraints/minke_fde_compact_func.sdc
TOP_COMPACT_SETTINGS = $(COMPACT_ROOT)/flow/minke_fde/config.mk $(COMPACT_ROOT)/flow/minke_fde_gated/config.mk \
    $(COMPACT_ROOT)/flow/minke_fde_fast/config.mk $(COMPACT_ROOT)/flow/minke_fde_spares/config.mk $(TOP_COMPACT_CONFIG)
TOP_COMPACT_LANE_VIEWS ?= $(LANE_COMPACT_VIEWS)
TOP_COMPACT_LANE_GDS ?= $(LANE_COMPACT_RESULTS)/6_final.gds
TOP_COMPACT_CTS_HOOKS = $(TOP_SPARES_CTS_HOOKS)
TOP_COMPACT_GRT_HOOKS = $(TOP_SPARES_GRT_HOOKS)
top_compact = $(MAKE) --no-print-directory -f $(COMPACT_ROOT)/flow/minke_fde.mk \
    MINKE_FDE_DESIGN=$(COMPACT_ROOT)/compact/design.json MINKE_FDE_LANE_DESIGN=$(COMPACT_ROOT)/compact/fde_lane.json \
    MINKE_FDE_BUILD=$(MINKE_FDE_COMPACT_BUILD) MINKE_FDE_SDC=$(TOP_COMPACT_SDC) \
    LANE_VIEWS=$(TOP_COMPACT_LANE_VIEWS) LANE_GDS=$(TOP_COMPACT_LANE_GDS) \
    TOP_CONFIG=$(TOP_COMPACT_CONFIG) TOP_LAYOUT_VT="L R" TOP_SETTINGS="$(TOP_COMPACT_SETTINGS)" \
    TOP_RESIZE_HOOKS=$(SPARE_INSERTION) TOP_CTS_HOOKS="$(TOP_COMPACT_CTS_HOOKS)" TOP_GRT_HOOKS="$(TOP_COMPACT_GRT_HOOKS)" $(1)

.PHONY: minke_fde_compact-place minke_fde_compact-cts minke_fde_compact-grt minke_fde_compact-final minke_fde_compact-report
minke_fde_compact-place minke_fde_compact-cts minke_fde_compact-grt minke_fde_compact-final minke_fde_compact-report \
minke_fde_compact-report-final minke_fde_compact-check minke_fde_compact-floorplan minke_fde_compact-picture \
minke_fde_compact-picture-routed: metal-rtl
	$(call top_compact,$(patsubst minke_fde_compact-%,minke_fde-%,$@) \
	    MINKE_FDE_PICTURE=$(COMPACT_ROOT)/runs/minke_fde_compact_placed.png \
	    MINKE_FDE_ROUTED_PICTURE=$(COMPACT_ROOT)/runs/minke_fde_compact_routed.png)
