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
# The tree's hooks keep every top sink within the lanes' band at both corners (see the
# settings), and the global route's hooks balance it again on the routed wires.
TOP_COMPACT_CTS_HOOKS = $(COMPACT_ROOT)/flow/minke_fde_gated/clock_tree.tcl \
    $(addprefix $(COMPACT_ROOT)/flow/minke_fde_compact/,clock_tree.tcl clock_repair.tcl clock_band.tcl clock_taps.tcl \
    clock_balance.tcl clock_check.tcl)
TOP_COMPACT_GRT_HOOKS = $(TOP_SPARES_GRT_HOOKS) \
    $(addprefix $(COMPACT_ROOT)/flow/minke_fde_compact/,route_balance.tcl route_check.tcl clock_band.tcl clock_taps.tcl \
    clock_balance.tcl clock_check.tcl)
top_compact = $(MAKE) --no-print-directory -f $(COMPACT_ROOT)/flow/minke_fde.mk \
    MINKE_FDE_DESIGN=$(COMPACT_ROOT)/compact/design.json MINKE_FDE_LANE_DESIGN=$(COMPACT_ROOT)/compact/fde_lane.json \
    MINKE_FDE_BUILD=$(MINKE_FDE_COMPACT_BUILD) MINKE_FDE_SDC=$(TOP_COMPACT_SDC) \
    LANE_VIEWS=$(TOP_COMPACT_LANE_VIEWS) LANE_GDS=$(TOP_COMPACT_LANE_GDS) \
    TOP_CONFIG=$(TOP_COMPACT_CONFIG) TOP_LAYOUT_VT="L R" TOP_SETTINGS="$(TOP_COMPACT_SETTINGS)" \
    TOP_RESIZE_HOOKS=$(SPARE_INSERTION) TOP_CTS_HOOKS="$(TOP_COMPACT_CTS_HOOKS)" TOP_GRT_HOOKS="$(TOP_COMPACT_GRT_HOOKS)" \
    TOP_SIGNOFF=$(COMPACT_ROOT)/signoff/minke_fde_compact.toml $(1)

.PHONY: minke_fde_compact-place minke_fde_compact-cts minke_fde_compact-grt minke_fde_compact-final minke_fde_compact-report
minke_fde_compact-place minke_fde_compact-cts minke_fde_compact-grt minke_fde_compact-final minke_fde_compact-report \
minke_fde_compact-report-final minke_fde_compact-check minke_fde_compact-floorplan minke_fde_compact-picture \
minke_fde_compact-picture-routed: metal-rtl
	$(call top_compact,$(patsubst minke_fde_compact-%,minke_fde-%,$@) \
	    MINKE_FDE_PICTURE=$(COMPACT_ROOT)/runs/minke_fde_compact_placed.png \
	    MINKE_FDE_ROUTED_PICTURE=$(COMPACT_ROOT)/runs/minke_fde_compact_routed.png)

# BUMP MAP
# The compact die's own map: release 1.0's 50 um lattice a rail, centred on the die, with a
# pad that the keep-out moves placed clear of the halo and of every other pad. It is
# committed, and rewritten here only when the map or the grid changes.
# $(call compact_bump_map,OUTPUTS)
compact_bump_map = python3 $(COMPACT_ROOT)/scripts/bump_map.py --def $(TOP_COMPACT_RESULTS)/6_final.def \
    --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) --centre --keepout-rule clear \
    --keepout $(TOP_KEEPOUT) $(TOP_KEEPOUT_HALO) $(1)
.PHONY: minke_fde_compact-bumps
minke_fde_compact-bumps: $(TOP_COMPACT_RESULTS)/6_final.def
	$(call compact_bump_map,--toml $(COMPACT_ROOT)/signoff/minke_fde_compact_bumps.toml)

# SIGN-OFF
# The top's configuration reads the compact lane's views from its sign-off extraction.
.PHONY: signoff-fde_lane_compact signoff-minke_fde_compact
signoff-fde_lane_compact: fde_lane_compact-final
	cd $(COMPACT_ROOT) && $(SIGNOFF) run signoff/fde_lane_compact.toml --out $(COMPACT_ROOT)/build/signoff/fde_lane_compact
signoff-minke_fde_compact: minke_fde_compact-final
	cd $(COMPACT_ROOT) && $(SIGNOFF) run signoff/minke_fde_compact.toml --out $(COMPACT_ROOT)/build/signoff/minke_fde_compact

# SRAM CLOCKS
.PHONY: sram-clocks-compact
sram-clocks-compact:
	$(call sram_clocks,$(LANE_COMPACT_RESULTS)/6_final.v,fakeram7_256x32,5)
	$(call sram_clocks,$(TOP_COMPACT_RESULTS)/6_final.v,fakeram_256x128,2)

# SPARE CHECK
# Both compact levels' pools on their final DEFs, and the two bad databases of release 1.3
# made from the compact lane.
COMPACT_CELL_LEFS = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_COMPACT_LEFS = $(COMPACT_CELL_LEFS) $(LANE_PLATFORM)/lef/fakeram7_256x32.lef
TOP_COMPACT_LEFS = $(COMPACT_CELL_LEFS) $(LANE_PLATFORM)/lef/fakeram_256x128.lef $(LANE_COMPACT_VIEWS)/fde_lane.lef
.PHONY: spares-check-compact spares-check-compact-case
spares-check-compact:
	$(call spare_check,$(LANE_COMPACT_RESULTS)/6_final.def,$(LANE_COMPACT_LEFS),$(FDE_LANE_COMPACT_BUILD)/spares.rpt)
	$(call spare_check,$(TOP_COMPACT_RESULTS)/6_final.def,$(TOP_COMPACT_LEFS),$(MINKE_FDE_COMPACT_BUILD)/spares.rpt)
spares-check-compact-case:
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile spares-check-case SPARES_CASE_DEF=$(LANE_COMPACT_RESULTS)/6_final.def \
	    SPARES_CASE=$(FDE_LANE_COMPACT_BUILD)/spares_case LANE_SPARES_LEFS="$(LANE_COMPACT_LEFS)"

# FOUR-STATE RESET CHECK
# The compact levels' RTL is the metal copy, which release 1.4's check reads.
.PHONY: xprop-compact
xprop-compact: xprop-metal
	@echo "xprop-compact: the compact levels' RTL is the metal copy, and no control output of it is unknown after reset"

# SCAN SHIFT
# One clk chain of the compact top holds 701 flops, as the stitch allows it.
COMPACT_CHAIN_LIMITS = 17=701
SCAN_COMPACT_BUILD = $(COMPACT_ROOT)/build/scan_compact
# $(call scan_compact,TARGET AND SETTINGS)
scan_compact = $(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile SCAN_BUILD=$(SCAN_COMPACT_BUILD) \
    LANE_CONFIG=$(LANE_COMPACT_CONFIG) TOP_CONFIG=$(TOP_COMPACT_CONFIG) \
    SCAN_LANE_DB=$(LANE_COMPACT_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_COMPACT_RESULTS)/6_final.odb \
    LANE_LEF=$(LANE_COMPACT_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_COMPACT_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_COMPACT_VIEWS)/fde_lane_FF.lib $(1)
.PHONY: scan-shift-lane-compact scan-shift-top-compact scan-shift-top-compact-case
scan-shift-lane-compact: $(LANE_COMPACT_RESULTS)/6_final.odb
	$(call scan_compact,scan-shift-lane)
scan-shift-top-compact: $(LANE_COMPACT_RESULTS)/6_final.odb $(TOP_COMPACT_RESULTS)/6_final.odb
	$(call scan_compact,scan-shift-top SCAN_TOP_LIMITS=$(COMPACT_CHAIN_LIMITS))
# The shift must fail on that chain at the limit of 700, and on that chain alone.
scan-shift-top-compact-case: $(LANE_COMPACT_RESULTS)/6_final.odb $(TOP_COMPACT_RESULTS)/6_final.odb
	! $(call scan_compact,scan-shift-top SCAN_BUILD=$(SCAN_COMPACT_BUILD)/case)
	grep "^SCAN FAIL chain 17: 701 flops, expected .* to 700" $(SCAN_COMPACT_BUILD)/case/top/scan.log
	[ "$$(grep -c '^SCAN FAIL chain' $(SCAN_COMPACT_BUILD)/case/top/scan.log)" -eq 1 ]
	@echo "CASE chain limit: the shift fails on 701 flops at a limit of 700, as it must"

# FLAT TIMING, CLOCK SKEW AND THE TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
# Both compact levels' whole sign-off runs, with the compact constraints where a mode has
# them.
COMPACT_LANE_SIGNOFF ?= $(COMPACT_ROOT)/build/signoff/fde_lane_compact
COMPACT_TOP_SIGNOFF ?= $(COMPACT_ROOT)/build/signoff/minke_fde_compact
compact_signoff_runs = FLAT_LANE_SIGNOFF=$(COMPACT_LANE_SIGNOFF) FLAT_TOP_SIGNOFF=$(COMPACT_TOP_SIGNOFF) FLAT_GRADE=compact
.PHONY: flat-timing-compact clock-skew-compact targets-compact
flat-timing-compact:
	cd $(COMPACT_ROOT) && $(compact_signoff_runs) FLAT_LOG_FOLDER=$(MINKE_FDE_COMPACT_BUILD)/flat \
	    $(call timing_session,scripts/flat_timing.tcl)
clock-skew-compact:
	cd $(COMPACT_ROOT) && $(compact_signoff_runs) CLOCK_SKEW_LOG_FOLDER=$(MINKE_FDE_COMPACT_BUILD)/clock_skew \
	    $(call timing_session,scripts/clock_skew.tcl)
targets-compact:
	python3 $(COMPACT_ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_COMPACT_RESULTS)/6_final.def,$(COMPACT_LANE_SIGNOFF)/report.json \
	    --level minke_fde=$(TOP_COMPACT_RESULTS)/6_final.def,$(COMPACT_TOP_SIGNOFF)/report.json

# CONGESTION MAPS
# Each level's global route drawn from the router's guides, with usage counted at gcell
# edges as the router counts it and the power wires' tracks taken out, for the outline
# trials and the record. The top's M6 and M7 keep the router's 10% adjustment.
COMPACT_KIT_LEFS = $(LANE_PLATFORM)/lef
COMPACT_CONGESTION = $(or $(PYTHON_EXE),python3) $(COMPACT_ROOT)/scripts/congestion_map.py --usage edges --power-wires --size 1200
COMPACT_CONGESTION_OUT ?= $(COMPACT_ROOT)/runs
.PHONY: fde_lane_compact-congestion minke_fde_compact-congestion
fde_lane_compact-congestion: metal-rtl
	$(call lane_compact,$(LANE_COMPACT_RESULTS)/5_1_grt.def)
	$(COMPACT_CONGESTION) --def $(LANE_COMPACT_RESULTS)/5_1_grt.def --lef $(LANE_COMPACT_LEFS) \
	    --guides $(LANE_COMPACT_RESULTS)/route.guide --layers M2 M3 M4 M5 --adjustment 0.25 \
	    --router-report $(FDE_LANE_COMPACT_BUILD)/reports/asap7/fde_lane/base/congestion.rpt \
	    --png $(COMPACT_CONGESTION_OUT)/$(notdir $(FDE_LANE_COMPACT_BUILD))_congestion.png \
	    > $(FDE_LANE_COMPACT_BUILD)/congestion.txt || { tail -5 $(FDE_LANE_COMPACT_BUILD)/congestion.txt; exit 1; }
	head -20 $(FDE_LANE_COMPACT_BUILD)/congestion.txt
minke_fde_compact-congestion: metal-rtl
	$(call top_compact,$(TOP_COMPACT_RESULTS)/5_1_grt.def)
	$(COMPACT_CONGESTION) --def $(TOP_COMPACT_RESULTS)/5_1_grt.def --lef $(COMPACT_CELL_LEFS) \
	    $(COMPACT_KIT_LEFS)/fakeram_256x128.lef $(TOP_COMPACT_LANE_VIEWS)/fde_lane.lef \
	    --guides $(TOP_COMPACT_RESULTS)/route.guide --layers M2 M3 M4 M5 M6 M7 --adjustment 0.25 M6=0.1 M7=0.1 \
	    --router-report $(MINKE_FDE_COMPACT_BUILD)/reports/asap7/minke_fde/base/congestion.rpt \
	    --png $(COMPACT_CONGESTION_OUT)/$(notdir $(MINKE_FDE_COMPACT_BUILD))_congestion.png \
	    > $(MINKE_FDE_COMPACT_BUILD)/congestion.txt || { tail -5 $(MINKE_FDE_COMPACT_BUILD)/congestion.txt; exit 1; }
	head -20 $(MINKE_FDE_COMPACT_BUILD)/congestion.txt

# POWER
# Both compact levels' power over the frame beside release 1.1's, the other grade at
# 888.9 ps, by group, with the spares' own share.
GATED_LANE_SIGNOFF_RUN ?= $(COMPACT_ROOT)/build/signoff/fde_lane_gated
GATED_TOP_SIGNOFF_RUN ?= $(COMPACT_ROOT)/build/signoff/minke_fde_gated
.PHONY: power-compact
power-compact:
	mkdir -p $(MINKE_FDE_COMPACT_BUILD)
	python3 $(COMPACT_ROOT)/scripts/power_table.py --fixed-mw 4.0 \
	    --run "1.1 lane=$(GATED_LANE_SIGNOFF_RUN)" --run "1.6 lane=$(COMPACT_LANE_SIGNOFF)" \
	    > $(FDE_LANE_COMPACT_BUILD)/power.rst || { cat $(FDE_LANE_COMPACT_BUILD)/power.rst; exit 1; }
	python3 $(COMPACT_ROOT)/scripts/power_table.py --fixed-mw 9.0 \
	    --run "1.1 top=$(GATED_TOP_SIGNOFF_RUN)" --run "1.6 top=$(COMPACT_TOP_SIGNOFF)" \
	    > $(MINKE_FDE_COMPACT_BUILD)/power.rst || { cat $(MINKE_FDE_COMPACT_BUILD)/power.rst; exit 1; }
	cat $(FDE_LANE_COMPACT_BUILD)/power.rst $(MINKE_FDE_COMPACT_BUILD)/power.rst

# THE PLACED COMPACT LEVELS AND THEIR EARLY SIGN-OFF, IN CI
# The compact lane is placed through its spare insertion: the floorplan check reads its
# first placement, before the spares, and the spare check its pool. Its placed views carry
# the compact outline to the top, which is synthesized and placed on them in a build folder
# of its own for the top's floorplan check. Each level's constraints at every mode and
# corner are then judged on the lane's placed DEF and on the top's synthesized netlist.
EARLY_COMPACT_TOP_BUILD = $(BUILD)/ci/minke_fde_compact
LANE_COMPACT_PLACED_VIEWS = $(FDE_LANE_COMPACT_BUILD)/placed_views
.PHONY: compact-placed-check early-compact
compact-placed-check: TOP_COMPACT_LANE_VIEWS = $(LANE_COMPACT_PLACED_VIEWS)
compact-placed-check: MINKE_FDE_COMPACT_BUILD = $(EARLY_COMPACT_TOP_BUILD)
compact-placed-check: metal-rtl
	$(call lane_compact,fde_lane-check)
	$(call lane_compact,$(LANE_COMPACT_RESULTS)/3_4_place_resized.def)
	$(call spare_check,$(LANE_COMPACT_RESULTS)/3_4_place_resized.def,$(LANE_COMPACT_LEFS),$(FDE_LANE_COMPACT_BUILD)/spares_placed.rpt)
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile spares-check-case SPARES_CASE_DEF=$(LANE_COMPACT_RESULTS)/3_4_place_resized.def \
	    SPARES_CASE=$(FDE_LANE_COMPACT_BUILD)/spares_case LANE_SPARES_LEFS="$(LANE_COMPACT_LEFS)"
	$(call lane_compact,$(LANE_COMPACT_PLACED_VIEWS)/fde_lane.lef)
	$(call top_compact,minke_fde-check)
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile fde_lane_compact-check-case minke_fde_compact-check-case bump-map-case \
	    MINKE_FDE_COMPACT_BUILD=$(EARLY_COMPACT_TOP_BUILD)
early-compact: compact-placed-check
	cd $(COMPACT_ROOT) && $(SIGNOFF) run signoff/fde_lane_compact.toml --early $(LANE_COMPACT_RESULTS)/3_4_place_resized.def \
	    --out $(BUILD)/ci/early_fde_lane_compact
	cd $(COMPACT_ROOT) && $(SIGNOFF) run signoff/minke_fde_compact.toml --early $(EARLY_COMPACT_TOP_BUILD)/synth/minke_fde.v \
	    --out $(BUILD)/ci/early_minke_fde_compact
