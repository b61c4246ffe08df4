GATED_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# GATED COPY
# Release 1.1 is the ECO'd design with each SRAM clocked through its own clock gate. Its
# RTL is the ECO'd copy under build/eco with gated/rtl.patch applied, and its testbench is
# the ECO'd testbench. The copy is made again whenever the digest of the ECO'd copy or of
# the patch changes.
GATED_BUILD = $(GATED_ROOT)/build/gated
GATED_KEYS = $(GATED_BUILD)/keys

$(GATED_KEYS)/rtl.key: $(GATED_ROOT)/build/eco/rtl.done FORCE
	@mkdir -p $(GATED_KEYS)
	@cd $(GATED_ROOT) && sha256sum $$(find build/eco/rtl -type f | sort) gated/rtl.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Gated copy of rtl is out of date"; fi

$(GATED_BUILD)/rtl.done: $(GATED_KEYS)/rtl.key
	rm -rf $(GATED_BUILD)/rtl $@
	cp -r $(GATED_ROOT)/build/eco/rtl $(GATED_BUILD)/rtl
	cd $(GATED_BUILD) && patch -p1 --batch --no-backup-if-mismatch < $(GATED_ROOT)/gated/rtl.patch
	touch $@

.PHONY: gated-rtl gated-function
gated-rtl: eco-rtl
	$(MAKE) --no-print-directory -f $(GATED_ROOT)/Makefile $(GATED_BUILD)/rtl.done

# SIGN-OFF, FUNCTION
# The gated copy's lock, design, bench, coverage and mutants, on the ECO'd testbench.
gated-function: gated-rtl
	cd $(GATED_ROOT) && $(SIGNOFF) run signoff/minke_fde_gated.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/gated_function

# LANE
# The lane's own flow and settings, in build/fde_lane_gated, with the gated copy as its
# RTL. The clock-tree hooks of flow/fde_lane_gated add the SRAM leaf buffers and the hold
# margin at input ports. The gated lane carries the ECO's logic inside the frozen outline,
# and at the default synthesis effort its cells fill 54.98% of the core at the start,
# against 54% within half a point, so it is synthesized at high effort.
FDE_LANE_GATED_BUILD = $(GATED_ROOT)/build/fde_lane_gated
LANE_GATED_RESULTS = $(FDE_LANE_GATED_BUILD)/results/asap7/fde_lane/base
LANE_GATED_VIEWS = $(FDE_LANE_GATED_BUILD)/views
LANE_GATED_CONFIG = $(GATED_ROOT)/flow/fde_lane_gated/config.mk
lane_gated = $(MAKE) --no-print-directory -f $(GATED_ROOT)/flow/fde_lane.mk \
    FDE_LANE_DESIGN=$(GATED_ROOT)/gated/fde_lane.json FDE_LANE_BUILD=$(FDE_LANE_GATED_BUILD) FDE_LANE_SYNTH_MORE_EFFORT=1 \
    LANE_CONFIG=$(LANE_GATED_CONFIG) LANE_SETTINGS="$(GATED_ROOT)/flow/fde_lane/config.mk $(LANE_GATED_CONFIG)" \
    LANE_CTS_HOOKS="$(GATED_ROOT)/flow/fde_lane_gated/clock_tree.tcl $(GATED_ROOT)/flow/fde_lane_gated/clock_repair.tcl" $(1)

.PHONY: fde_lane_gated-place fde_lane_gated-cts fde_lane_gated-grt fde_lane_gated-final fde_lane_gated-report
fde_lane_gated-place fde_lane_gated-cts fde_lane_gated-grt fde_lane_gated-final fde_lane_gated-report \
fde_lane_gated-report-cts fde_lane_gated-report-grt fde_lane_gated-report-final fde_lane_gated-check \
fde_lane_gated-picture-routed: gated-rtl
	$(call lane_gated,$(patsubst fde_lane_gated-%,fde_lane-%,$@) \
	    FDE_LANE_ROUTED_PICTURE=$(GATED_ROOT)/runs/fde_lane_gated_routed.png)

# TOP
# The top's own flow and settings, in build/minke_fde_gated, on the gated lane's views.
# The clock-tree hooks of flow/minke_fde_gated move the reference SRAMs' gates.
MINKE_FDE_GATED_BUILD = $(GATED_ROOT)/build/minke_fde_gated
TOP_GATED_RESULTS = $(MINKE_FDE_GATED_BUILD)/results/asap7/minke_fde/base
TOP_GATED_CONFIG = $(GATED_ROOT)/flow/minke_fde_gated/config.mk
top_gated = $(MAKE) --no-print-directory -f $(GATED_ROOT)/flow/minke_fde.mk \
    MINKE_FDE_DESIGN=$(GATED_ROOT)/gated/design.json MINKE_FDE_LANE_DESIGN=$(GATED_ROOT)/gated/fde_lane.json \
    MINKE_FDE_BUILD=$(MINKE_FDE_GATED_BUILD) LANE_VIEWS=$(LANE_GATED_VIEWS) LANE_GDS=$(LANE_GATED_RESULTS)/6_final.gds \
    TOP_CONFIG=$(TOP_GATED_CONFIG) TOP_SETTINGS="$(GATED_ROOT)/flow/minke_fde/config.mk $(TOP_GATED_CONFIG)" \
    TOP_CTS_HOOKS="$(GATED_ROOT)/flow/minke_fde_gated/clock_tree.tcl $(GATED_ROOT)/flow/minke_fde_gated/clock_repair.tcl" $(1)

.PHONY: minke_fde_gated-place minke_fde_gated-cts minke_fde_gated-grt minke_fde_gated-final minke_fde_gated-report
minke_fde_gated-place minke_fde_gated-cts minke_fde_gated-grt minke_fde_gated-final minke_fde_gated-report \
minke_fde_gated-report-final minke_fde_gated-check minke_fde_gated-picture-routed: gated-rtl
	$(call top_gated,$(patsubst minke_fde_gated-%,minke_fde-%,$@) \
	    MINKE_FDE_ROUTED_PICTURE=$(GATED_ROOT)/runs/minke_fde_gated_routed.png)

# SIGN-OFF
# Each gated level's whole run. The top's levels check reads the gated lane's run.
.PHONY: signoff-fde_lane_gated signoff-minke_fde_gated
signoff-fde_lane_gated: fde_lane_gated-final
	cd $(GATED_ROOT) && $(SIGNOFF) run signoff/fde_lane_gated.toml --out $(GATED_ROOT)/build/signoff/fde_lane_gated
signoff-minke_fde_gated: minke_fde_gated-final
	cd $(GATED_ROOT) && $(SIGNOFF) run signoff/minke_fde_gated.toml --out $(GATED_ROOT)/build/signoff/minke_fde_gated

# SRAM CLOCKS
# Every SRAM clock pin of each gated level's final netlist is driven through a clock gate
# that drives nothing else.
# $(call sram_clocks,NETLIST,MACRO,COUNT)
sram_clocks = python3 $(GATED_ROOT)/scripts/check_sram_clocks.py --netlist $(1) --macro $(2) --count $(3)
.PHONY: sram-clocks-gated sram-clocks-gated-case
sram-clocks-gated:
	$(call sram_clocks,$(LANE_GATED_RESULTS)/6_final.v,fakeram7_256x32,5)
	$(call sram_clocks,$(TOP_GATED_RESULTS)/6_final.v,fakeram_256x128,2)

# The check must fail when one lane SRAM's clock pin is moved from its leaf buffer to the
# tree's leaf of a register, and only on that SRAM.
SRAM_CLOCKS_CASE = $(FDE_LANE_GATED_BUILD)/sram_clocks_case
sram-clocks-gated-case:
	rm -rf $(SRAM_CLOCKS_CASE)
	mkdir -p $(SRAM_CLOCKS_CASE)
	python3 $(GATED_ROOT)/tests/cases/sram_clock_bypass.py $(LANE_GATED_RESULTS)/6_final.v $(SRAM_CLOCKS_CASE)/fde_lane.v
	! $(call sram_clocks,$(SRAM_CLOCKS_CASE)/fde_lane.v,fakeram7_256x32,5) > $(SRAM_CLOCKS_CASE)/check.log
	grep -q '^FAIL sram_clocks:.g_received.1..u_sram.u_macro clock pin is not driven through a clock gate' $(SRAM_CLOCKS_CASE)/check.log
	[ "$$(grep -c '^pass sram_clocks:' $(SRAM_CLOCKS_CASE)/check.log)" -eq 4 ]
	@echo "CASE sram_clock_bypass: the SRAM clock check fails, as it must"

# OWN CHECKS OF THE GATED LEVELS
# Release 1.0's own checks, on the gated databases and on the whole sign-off runs of both
# gated levels.
GATED_LANE_SIGNOFF ?= $(GATED_ROOT)/build/signoff/fde_lane_gated
GATED_TOP_SIGNOFF ?= $(GATED_ROOT)/build/signoff/minke_fde_gated
gated_signoff_runs = FLAT_LANE_SIGNOFF=$(GATED_LANE_SIGNOFF) FLAT_TOP_SIGNOFF=$(GATED_TOP_SIGNOFF)

.PHONY: flat-timing-gated clock-skew-gated xprop-gated targets-gated scan-shift-lane-gated scan-shift-top-gated
flat-timing-gated:
	cd $(GATED_ROOT) && $(gated_signoff_runs) FLAT_LOG_FOLDER=$(MINKE_FDE_GATED_BUILD)/flat \
	    $(call timing_session,scripts/flat_timing.tcl)
clock-skew-gated:
	cd $(GATED_ROOT) && $(gated_signoff_runs) CLOCK_SKEW_LOG_FOLDER=$(MINKE_FDE_GATED_BUILD)/clock_skew \
	    $(call timing_session,scripts/clock_skew.tcl)

# SCAN SHIFT
SCAN_GATED_BUILD = $(GATED_ROOT)/build/scan_gated
scan_gated = $(MAKE) --no-print-directory -f $(GATED_ROOT)/Makefile $(1) SCAN_BUILD=$(SCAN_GATED_BUILD) \
    SCAN_LANE_DB=$(LANE_GATED_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_GATED_RESULTS)/6_final.odb \
    LANE_LEF=$(LANE_GATED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_GATED_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_GATED_VIEWS)/fde_lane_FF.lib
scan-shift-lane-gated: $(LANE_GATED_RESULTS)/6_final.odb
	$(call scan_gated,scan-shift-lane)
scan-shift-top-gated: $(LANE_GATED_RESULTS)/6_final.odb $(TOP_GATED_RESULTS)/6_final.odb
	$(call scan_gated,scan-shift-top)

# FOUR-STATE RESET CHECK
XPROP_GATED_BUILD = $(GATED_ROOT)/build/xprop_gated
xprop-gated: gated-rtl
	mkdir -p $(XPROP_GATED_BUILD)
	$(call xprop_files,$(GATED_BUILD),$(XPROP_GATED_BUILD)/files.f)
	$(call simulate,$(XPROP_GATED_BUILD)/files.f,minke_fde_xprop_tb,,$(XPROP_GATED_BUILD)/xprop.log) \
	    || { tail -20 $(XPROP_GATED_BUILD)/xprop.log; exit 1; }
	grep -q '^XPROP PASS' $(XPROP_GATED_BUILD)/xprop.log
	@echo "xprop-gated: no control output of the gated RTL is unknown after reset"

# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
targets-gated:
	python3 $(GATED_ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_GATED_RESULTS)/6_final.def,$(GATED_LANE_SIGNOFF)/report.json \
	    --level minke_fde=$(TOP_GATED_RESULTS)/6_final.def,$(GATED_TOP_SIGNOFF)/report.json

# SRAM STAGES
# Clock arrival, read stage at SS, input hold at FF and gate enable of every SRAM, on
# each gated level's final database with the flow's extracted parasitics.
# $(call sram_timing,FLOW SETTINGS,RESULTS,SDC,REPORT)
sram_timing = REPORT_DB=$(2)/6_final.odb REPORT_SDC=$(3) REPORT_FILE=$(4) REPORT_CLOCKED=1 \
    REPORT_PARASITICS=$(2)/6_final.spef env -u FLOW_SCAN_EN_FREE $(LAYOUT_FLOW) $(1) \
    run RUN_SCRIPT=$(GATED_ROOT)/scripts/sram_timing.tcl RUN_LOG_NAME_STEM=sram_timing > /dev/null
.PHONY: sram-timing-gated
sram-timing-gated:
	$(call sram_timing,DESIGN_CONFIG=$(LANE_GATED_CONFIG) WORK_HOME=$(FDE_LANE_GATED_BUILD) FDE_LANE_ROOT=$(GATED_ROOT),$(LANE_GATED_RESULTS),$(FDE_LANE_SDC),$(FDE_LANE_GATED_BUILD)/sram_timing.rpt)
	$(call sram_timing,DESIGN_CONFIG=$(TOP_GATED_CONFIG) WORK_HOME=$(MINKE_FDE_GATED_BUILD) MINKE_FDE_ROOT=$(GATED_ROOT) \
	    LANE_LEF=$(LANE_GATED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_GATED_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_GATED_VIEWS)/fde_lane_FF.lib,$(TOP_GATED_RESULTS),$(MINKE_FDE_SDC),$(MINKE_FDE_GATED_BUILD)/sram_timing.rpt)
	cat $(FDE_LANE_GATED_BUILD)/sram_timing.rpt $(MINKE_FDE_GATED_BUILD)/sram_timing.rpt

# POWER OVER BOTH SPANS
# Sign-off's power check of the ECO'd levels over the frame's window, and of the gated
# levels over the whole run, so that the power record compares both releases over both
# spans. Each configuration is the level's own with only the window changed, written to
# build/power, and its run is a measurement: it signs nothing off.
POWER_BUILD = $(GATED_ROOT)/build/power
POWER_WINDOW = from_ns = 22828.0\nto_ns = 25401.0
.PHONY: power-compare
power-compare:
	mkdir -p $(POWER_BUILD)
	{ cat $(GATED_ROOT)/signoff/fde_lane_eco.toml; printf '\n[power]\n$(POWER_WINDOW)\n'; } > $(POWER_BUILD)/fde_lane_eco_window.toml
	{ cat $(GATED_ROOT)/signoff/minke_fde_eco.toml; printf '\n[power]\n$(POWER_WINDOW)\n'; } > $(POWER_BUILD)/minke_fde_eco_window.toml
	sed 's|signoff/fde_lane_gated.limits.toml|signoff/fde_lane.limits.toml|' $(GATED_ROOT)/signoff/fde_lane_gated.toml \
	    > $(POWER_BUILD)/fde_lane_gated_whole.toml
	sed 's|signoff/minke_fde_gated.limits.toml|signoff/minke_fde.limits.toml|' $(GATED_ROOT)/signoff/minke_fde_gated.toml \
	    > $(POWER_BUILD)/minke_fde_gated_whole.toml
	cd $(GATED_ROOT) && for name in fde_lane_eco_window fde_lane_gated_whole minke_fde_eco_window minke_fde_gated_whole; do \
	    $(SIGNOFF) run $(POWER_BUILD)/$$name.toml --only power --out $(POWER_BUILD)/$$name || exit 1; \
	done

# SIGN-OFF, EARLY
# Each gated level's constraints at every mode and corner, on its synthesized netlist.
# The gated top is synthesized for this on the placed frozen lane's views, which have the
# gated lane's ports, in a build folder of its own, so that CI needs no back end of the
# gated lane.
EARLY_GATED_TOP_BUILD = $(BUILD)/ci/minke_fde_gated
.PHONY: early-gated
early-gated: gated-rtl $(LANE_PLACED_VIEWS)/fde_lane.lef
	$(call lane_gated,$(FDE_LANE_GATED_BUILD)/synth/fde_lane.v)
	$(call top_gated,$(EARLY_GATED_TOP_BUILD)/synth/minke_fde.v MINKE_FDE_BUILD=$(EARLY_GATED_TOP_BUILD) \
	    LANE_LEF=$(LANE_PLACED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/fde_lane_FF.lib)
	cd $(GATED_ROOT) && $(SIGNOFF) run signoff/fde_lane_gated.toml --early $(FDE_LANE_GATED_BUILD)/synth/fde_lane.v \
	    --out $(BUILD)/ci/early_fde_lane_gated
	cd $(GATED_ROOT) && $(SIGNOFF) run signoff/minke_fde_gated.toml --early $(EARLY_GATED_TOP_BUILD)/synth/minke_fde.v \
	    --out $(BUILD)/ci/early_minke_fde_gated
