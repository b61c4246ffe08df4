SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# SPARES GRADE
# Release 1.3 is the fast grade of release 1.2 with clusters of spare cells in the base
# layers of both levels. Its RTL, testbench, design descriptions and constraints are the
# fast grade's, and its flow is the fast flow with the spare insertion ahead of the
# placement repair.

# LANE
FDE_LANE_SPARES_BUILD = $(SPARES_ROOT)/build/fde_lane_spares
LANE_SPARES_RESULTS = $(FDE_LANE_SPARES_BUILD)/results/asap7/fde_lane/base
LANE_SPARES_VIEWS = $(FDE_LANE_SPARES_BUILD)/views
LANE_SPARES_CONFIG = $(SPARES_ROOT)/flow/fde_lane_spares/config.mk
SPARE_INSERTION = $(SPARES_ROOT)/flow/spares/insert.tcl
lane_spares = $(call lane_fast,FDE_LANE_BUILD=$(FDE_LANE_SPARES_BUILD) LANE_CONFIG=$(LANE_SPARES_CONFIG) \
    LANE_SETTINGS="$(SPARES_ROOT)/flow/fde_lane/config.mk $(SPARES_ROOT)/flow/fde_lane_gated/config.mk $(LANE_FAST_CONFIG) $(LANE_SPARES_CONFIG)" \
    LANE_RESIZE_HOOKS=$(SPARE_INSERTION) $(1))

.PHONY: fde_lane_spares-place fde_lane_spares-cts fde_lane_spares-grt fde_lane_spares-final fde_lane_spares-report
fde_lane_spares-place fde_lane_spares-cts fde_lane_spares-grt fde_lane_spares-final fde_lane_spares-report \
fde_lane_spares-report-cts fde_lane_spares-report-grt fde_lane_spares-report-final fde_lane_spares-check \
fde_lane_spares-picture-routed: fast-rtl
	$(call lane_spares,$(patsubst fde_lane_spares-%,fde_lane-%,$@) \
	    FDE_LANE_ROUTED_PICTURE=$(SPARES_ROOT)/runs/fde_lane_spares_routed.png)

# TOP
# The top's own flow and settings, in build/minke_fde_spares, on the spares lane's views.
# The repair at global route closes every end within reach, because the scan enable's
# paths in the flow's constraints miss by more than the repair can mend, and a repair that
# goes by the worst end then left the noise estimator's sums 20 ps short at sign-off.
TOP_SPARES_CTS_HOOKS = $(SPARES_ROOT)/flow/minke_fde_gated/clock_tree.tcl $(SPARES_ROOT)/flow/minke_fde_gated/clock_repair.tcl \
    $(SPARES_ROOT)/flow/minke_fde_spares/clock_tree.tcl $(SPARES_ROOT)/flow/minke_fde_spares/clock_repair.tcl \
    $(SPARES_ROOT)/flow/spares/flops_off_tree.tcl $(SPARES_ROOT)/flow/spares/flops_on_tree.tcl
TOP_SPARES_GRT_HOOKS = $(SPARES_ROOT)/flow/minke_fde_fast/hold_takeback.tcl \
    $(SPARES_ROOT)/flow/minke_fde_spares/output_takeback.tcl $(SPARES_ROOT)/tools/repair_reach.tcl
MINKE_FDE_SPARES_BUILD = $(SPARES_ROOT)/build/minke_fde_spares
TOP_SPARES_RESULTS = $(MINKE_FDE_SPARES_BUILD)/results/asap7/minke_fde/base
TOP_SPARES_CONFIG = $(SPARES_ROOT)/flow/minke_fde_spares/config.mk
TOP_SPARES_LANE_VIEWS ?= $(LANE_SPARES_VIEWS)
top_spares = $(call top_fast,MINKE_FDE_BUILD=$(MINKE_FDE_SPARES_BUILD) TOP_CONFIG=$(TOP_SPARES_CONFIG) \
    LANE_VIEWS=$(TOP_SPARES_LANE_VIEWS) LANE_GDS=$(LANE_SPARES_RESULTS)/6_final.gds \
    TOP_SETTINGS="$(SPARES_ROOT)/flow/minke_fde/config.mk $(SPARES_ROOT)/flow/minke_fde_gated/config.mk $(TOP_FAST_CONFIG) $(TOP_SPARES_CONFIG)" \
    TOP_RESIZE_HOOKS=$(SPARE_INSERTION) TOP_CTS_HOOKS="$(TOP_SPARES_CTS_HOOKS)" TOP_GRT_HOOKS="$(TOP_SPARES_GRT_HOOKS)" $(1))

.PHONY: minke_fde_spares-place minke_fde_spares-cts minke_fde_spares-grt minke_fde_spares-final minke_fde_spares-report
minke_fde_spares-place minke_fde_spares-cts minke_fde_spares-grt minke_fde_spares-final minke_fde_spares-report \
minke_fde_spares-report-final minke_fde_spares-check minke_fde_spares-picture-routed: fast-rtl
	$(call top_spares,$(patsubst minke_fde_spares-%,minke_fde-%,$@) \
	    MINKE_FDE_ROUTED_PICTURE=$(SPARES_ROOT)/runs/minke_fde_spares_routed.png)

# SIGN-OFF
.PHONY: signoff-fde_lane_spares signoff-minke_fde_spares
signoff-fde_lane_spares: fde_lane_spares-final
	cd $(SPARES_ROOT) && $(SIGNOFF) run signoff/fde_lane_spares.toml --out $(SPARES_ROOT)/build/signoff/fde_lane_spares
signoff-minke_fde_spares: minke_fde_spares-final
	cd $(SPARES_ROOT) && $(SIGNOFF) run signoff/minke_fde_spares.toml --out $(SPARES_ROOT)/build/signoff/minke_fde_spares

# SPARE CHECK
# Types, clocks and clusters of each level's spares, their share, reach, tied inputs and
# unloaded outputs, on the final DEF.
SPARES_CELL_LEFS = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_SPARES_LEFS = $(SPARES_CELL_LEFS) $(LANE_PLATFORM)/lef/fakeram7_256x32.lef
TOP_SPARES_LEFS = $(SPARES_CELL_LEFS) $(LANE_PLATFORM)/lef/fakeram_256x128.lef $(LANE_SPARES_VIEWS)/fde_lane.lef
# $(call spare_check,DEF,LEFS,REPORT)
spare_check = python3 $(SPARES_ROOT)/scripts/check_spares.py --def $(1) --lef $(2) --report $(3)
.PHONY: spares-check spares-check-case
spares-check:
	$(call spare_check,$(LANE_SPARES_RESULTS)/6_final.def,$(LANE_SPARES_LEFS),$(FDE_LANE_SPARES_BUILD)/spares.rpt)
	$(call spare_check,$(TOP_SPARES_RESULTS)/6_final.def,$(TOP_SPARES_LEFS),$(MINKE_FDE_SPARES_BUILD)/spares.rpt)

# The check must fail on the final lane, or on CI's placed lane, with one spare type
# deleted from one cluster, and with the cluster removed whose loss raises the reach most.
SPARES_CASE = $(FDE_LANE_SPARES_BUILD)/spares_case
SPARES_CASE_DEF ?= $(LANE_SPARES_RESULTS)/6_final.def
spares-check-case:
	rm -rf $(SPARES_CASE)
	mkdir -p $(SPARES_CASE)
	python3 $(SPARES_ROOT)/tests/cases/spares_bad.py --def $(SPARES_CASE_DEF) --lef $(LANE_SPARES_LEFS) \
	    --missing-type $(SPARES_CASE)/missing_type.def --lost-cluster $(SPARES_CASE)/lost_cluster.def
	! $(call spare_check,$(SPARES_CASE)/missing_type.def,$(LANE_SPARES_LEFS),$(SPARES_CASE)/missing_type.rpt) > /dev/null
	grep "^SPARES FAIL: cluster .* lacks " $(SPARES_CASE)/missing_type.rpt
	! $(call spare_check,$(SPARES_CASE)/lost_cluster.def,$(LANE_SPARES_LEFS),$(SPARES_CASE)/lost_cluster.rpt) > /dev/null
	grep "^SPARES FAIL: .*reach" $(SPARES_CASE)/lost_cluster.rpt
	@echo "CASE spares: the check fails on both bad databases, as it must"

# SRAM CLOCKS
.PHONY: sram-clocks-spares
sram-clocks-spares:
	$(call sram_clocks,$(LANE_SPARES_RESULTS)/6_final.v,fakeram7_256x32,5)
	$(call sram_clocks,$(TOP_SPARES_RESULTS)/6_final.v,fakeram_256x128,2)

# OWN CHECKS OF THE SPARES LEVELS
# Release 1.2's own checks on the spares levels' databases and whole sign-off runs.
SPARES_LANE_SIGNOFF ?= $(SPARES_ROOT)/build/signoff/fde_lane_spares
SPARES_TOP_SIGNOFF ?= $(SPARES_ROOT)/build/signoff/minke_fde_spares
spares_signoff_runs = FLAT_LANE_SIGNOFF=$(SPARES_LANE_SIGNOFF) FLAT_TOP_SIGNOFF=$(SPARES_TOP_SIGNOFF) FLAT_GRADE=fast

.PHONY: flat-timing-spares clock-skew-spares xprop-spares targets-spares scan-shift-lane-spares scan-shift-top-spares
flat-timing-spares:
	cd $(SPARES_ROOT) && $(spares_signoff_runs) FLAT_LOG_FOLDER=$(MINKE_FDE_SPARES_BUILD)/flat \
	    $(call timing_session,scripts/flat_timing.tcl)
clock-skew-spares:
	cd $(SPARES_ROOT) && $(spares_signoff_runs) CLOCK_SKEW_LOG_FOLDER=$(MINKE_FDE_SPARES_BUILD)/clock_skew \
	    $(call timing_session,scripts/clock_skew.tcl)

# SCAN SHIFT
# The spare flops are in no chain until a fix takes one, so the shift check leaves them
# out by name and counts every other flop.
SCAN_SPARES_BUILD = $(SPARES_ROOT)/build/scan_spares
scan_spares = $(MAKE) --no-print-directory -f $(SPARES_ROOT)/Makefile $(1) SCAN_BUILD=$(SCAN_SPARES_BUILD) \
    LANE_CONFIG=$(LANE_SPARES_CONFIG) TOP_CONFIG=$(TOP_SPARES_CONFIG) \
    SCAN_LANE_DB=$(LANE_SPARES_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_SPARES_RESULTS)/6_final.odb \
    LANE_LEF=$(LANE_SPARES_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_SPARES_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_SPARES_VIEWS)/fde_lane_FF.lib
scan-shift-lane-spares: $(LANE_SPARES_RESULTS)/6_final.odb
	$(call scan_spares,scan-shift-lane)
scan-shift-top-spares: $(LANE_SPARES_RESULTS)/6_final.odb $(TOP_SPARES_RESULTS)/6_final.odb
	$(call scan_spares,scan-shift-top)

# FOUR-STATE RESET CHECK
# The spares levels' RTL is the fast grade's, and the check runs on it again.
XPROP_SPARES_BUILD = $(SPARES_ROOT)/build/xprop_spares
xprop-spares: fast-rtl
	mkdir -p $(XPROP_SPARES_BUILD)
	$(call xprop_files,$(FAST_BUILD),$(XPROP_SPARES_BUILD)/files.f)
	$(call simulate,$(XPROP_SPARES_BUILD)/files.f,minke_fde_xprop_tb,,$(XPROP_SPARES_BUILD)/xprop.log) \
	    || { tail -20 $(XPROP_SPARES_BUILD)/xprop.log; exit 1; }
	grep -q '^XPROP PASS' $(XPROP_SPARES_BUILD)/xprop.log
	@echo "xprop-spares: no control output of the spares levels' RTL is unknown after reset"

# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
targets-spares:
	python3 $(SPARES_ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_SPARES_RESULTS)/6_final.def,$(SPARES_LANE_SIGNOFF)/report.json \
	    --level minke_fde=$(TOP_SPARES_RESULTS)/6_final.def,$(SPARES_TOP_SIGNOFF)/report.json

# SRAM STAGES
.PHONY: sram-timing-spares
sram-timing-spares:
	$(call sram_timing,DESIGN_CONFIG=$(LANE_SPARES_CONFIG) WORK_HOME=$(FDE_LANE_SPARES_BUILD) FDE_LANE_ROOT=$(SPARES_ROOT),$(LANE_SPARES_RESULTS),$(LANE_FAST_SDC),$(FDE_LANE_SPARES_BUILD)/sram_timing.rpt)
	$(call sram_timing,DESIGN_CONFIG=$(TOP_SPARES_CONFIG) WORK_HOME=$(MINKE_FDE_SPARES_BUILD) MINKE_FDE_ROOT=$(SPARES_ROOT) \
	    LANE_LEF=$(LANE_SPARES_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_SPARES_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_SPARES_VIEWS)/fde_lane_FF.lib,$(TOP_SPARES_RESULTS),$(TOP_FAST_SDC),$(MINKE_FDE_SPARES_BUILD)/sram_timing.rpt)
	cat $(FDE_LANE_SPARES_BUILD)/sram_timing.rpt $(MINKE_FDE_SPARES_BUILD)/sram_timing.rpt

# SIGN-OFF, EARLY, AND THE PLACED SPARES
# Each spares level's constraints at every mode and corner, on its synthesized netlist,
# with the top synthesized on the placed frozen lane's views as for the fast grade. The
# spares lane is also placed through its spare insertion, where its floorplan check reads
# the first placement and the spare check reads the spares at global placement.
EARLY_SPARES_TOP_BUILD = $(BUILD)/ci/minke_fde_spares
.PHONY: early-spares spares-placed-check
early-spares: fast-rtl $(LANE_PLACED_VIEWS)/fde_lane.lef
	$(call lane_spares,$(FDE_LANE_SPARES_BUILD)/synth/fde_lane.v)
	$(call top_spares,$(EARLY_SPARES_TOP_BUILD)/synth/minke_fde.v MINKE_FDE_BUILD=$(EARLY_SPARES_TOP_BUILD) \
	    LANE_LEF=$(LANE_PLACED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/fde_lane_FF.lib)
	cd $(SPARES_ROOT) && $(SIGNOFF) run signoff/fde_lane_spares.toml --early $(FDE_LANE_SPARES_BUILD)/synth/fde_lane.v \
	    --out $(BUILD)/ci/early_fde_lane_spares
	cd $(SPARES_ROOT) && $(SIGNOFF) run signoff/minke_fde_spares.toml --early $(EARLY_SPARES_TOP_BUILD)/synth/minke_fde.v \
	    --out $(BUILD)/ci/early_minke_fde_spares
spares-placed-check: fast-rtl
	$(call lane_spares,fde_lane-check)
	$(call lane_spares,$(LANE_SPARES_RESULTS)/3_4_place_resized.def)
	$(call spare_check,$(LANE_SPARES_RESULTS)/3_4_place_resized.def,$(LANE_SPARES_LEFS),$(FDE_LANE_SPARES_BUILD)/spares_placed.rpt)
	$(MAKE) --no-print-directory -f $(SPARES_ROOT)/Makefile spares-check-case SPARES_CASE_DEF=$(LANE_SPARES_RESULTS)/3_4_place_resized.def
