FAST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# FAST COPY
# Release 1.2 is the gated design of release 1.1 closed with clk at 800 ps. Its RTL is the
# gated copy under build/gated with fast/rtl.patch applied, and its testbench is the
# ECO'd testbench, as for release 1.1.
FAST_BUILD = $(FAST_ROOT)/build/fast
FAST_KEYS = $(FAST_BUILD)/keys

$(FAST_KEYS)/rtl.key: $(FAST_ROOT)/build/gated/rtl.done FORCE
	@mkdir -p $(FAST_KEYS)
	@cd $(FAST_ROOT) && sha256sum $$(find build/gated/rtl -type f | sort) fast/rtl.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Fast copy of rtl is out of date"; fi

$(FAST_BUILD)/rtl.done: $(FAST_KEYS)/rtl.key
	rm -rf $(FAST_BUILD)/rtl $@
	cp -r $(FAST_ROOT)/build/gated/rtl $(FAST_BUILD)/rtl
	cd $(FAST_BUILD) && patch -p1 --batch --no-backup-if-mismatch < $(FAST_ROOT)/fast/rtl.patch
	touch $@

.PHONY: fast-rtl fast-function
fast-rtl: gated-rtl
	$(MAKE) --no-print-directory -f $(FAST_ROOT)/Makefile $(FAST_BUILD)/rtl.done

# SIGN-OFF, FUNCTION
# The fast copy's lock, design, bench, coverage and mutants, on the ECO'd testbench, with
# every bench run at 800 ps.
fast-function: fast-rtl
	cd $(FAST_ROOT) && $(SIGNOFF) run signoff/minke_fde_fast.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fast_function

# LANE
# The fast lane is synthesized exactly as the gated lane is, to the 888.9 ps constraints at
# high effort, so that its cells fill the frozen core to release 1.1's starting
# utilization. Layout times it at 800 ps and offers SLVT cells to the repair.
FDE_LANE_FAST_BUILD = $(FAST_ROOT)/build/fde_lane_fast
LANE_FAST_RESULTS = $(FDE_LANE_FAST_BUILD)/results/asap7/fde_lane/base
LANE_FAST_VIEWS = $(FDE_LANE_FAST_BUILD)/views
LANE_FAST_CONFIG = $(FAST_ROOT)/flow/fde_lane_fast/config.mk
LANE_FAST_SDC = $(FAST_ROOT)/constraints/fde_lane_fast_func.sdc
lane_fast = $(MAKE) --no-print-directory -f $(FAST_ROOT)/flow/fde_lane.mk \
    FDE_LANE_DESIGN=$(FAST_ROOT)/fast/fde_lane.json FDE_LANE_BUILD=$(FDE_LANE_FAST_BUILD) FDE_LANE_SYNTH_MORE_EFFORT=1 \
    FDE_LANE_SDC=$(LANE_FAST_SDC) FDE_LANE_SYNTH_SDC=$(FAST_ROOT)/constraints/fde_lane_func.sdc \
    LANE_CONFIG=$(LANE_FAST_CONFIG) LANE_LAYOUT_VT="L R SL" \
    LANE_SETTINGS="$(FAST_ROOT)/flow/fde_lane/config.mk $(FAST_ROOT)/flow/fde_lane_gated/config.mk $(LANE_FAST_CONFIG)" \
    LANE_CTS_HOOKS="$(FAST_ROOT)/flow/fde_lane_gated/clock_tree.tcl $(FAST_ROOT)/flow/fde_lane_gated/clock_repair.tcl" \
    LANE_FLOORPLAN_HOOKS=$(FAST_ROOT)/flow/fde_lane_fast/floorplan.tcl \
    LANE_GRT_HOOKS=$(FAST_ROOT)/flow/fde_lane_fast/vt_recovery.tcl $(1)

.PHONY: fde_lane_fast-place fde_lane_fast-cts fde_lane_fast-grt fde_lane_fast-final fde_lane_fast-report
fde_lane_fast-place fde_lane_fast-cts fde_lane_fast-grt fde_lane_fast-final fde_lane_fast-report \
fde_lane_fast-report-cts fde_lane_fast-report-grt fde_lane_fast-report-final fde_lane_fast-check \
fde_lane_fast-picture-routed: fast-rtl
	$(call lane_fast,$(patsubst fde_lane_fast-%,fde_lane-%,$@) \
	    FDE_LANE_ROUTED_PICTURE=$(FAST_ROOT)/runs/fde_lane_fast_routed.png)

# TOP
# The top's own flow and settings, in build/minke_fde_fast, on the fast lane's views,
# synthesized to the 800 ps constraints.
MINKE_FDE_FAST_BUILD = $(FAST_ROOT)/build/minke_fde_fast
TOP_FAST_RESULTS = $(MINKE_FDE_FAST_BUILD)/results/asap7/minke_fde/base
TOP_FAST_CONFIG = $(FAST_ROOT)/flow/minke_fde_fast/config.mk
TOP_FAST_SDC = $(FAST_ROOT)/constraints/minke_fde_fast_func.sdc
TOP_FAST_LANE_VIEWS ?= $(LANE_FAST_VIEWS)
top_fast = $(MAKE) --no-print-directory -f $(FAST_ROOT)/flow/minke_fde.mk \
    MINKE_FDE_DESIGN=$(FAST_ROOT)/fast/design.json MINKE_FDE_LANE_DESIGN=$(FAST_ROOT)/fast/fde_lane.json \
    MINKE_FDE_BUILD=$(MINKE_FDE_FAST_BUILD) MINKE_FDE_SDC=$(TOP_FAST_SDC) \
    LANE_VIEWS=$(TOP_FAST_LANE_VIEWS) LANE_GDS=$(LANE_FAST_RESULTS)/6_final.gds \
    TOP_CONFIG=$(TOP_FAST_CONFIG) TOP_LAYOUT_VT="L R SL" \
    TOP_SETTINGS="$(FAST_ROOT)/flow/minke_fde/config.mk $(FAST_ROOT)/flow/minke_fde_gated/config.mk $(TOP_FAST_CONFIG)" \
    TOP_CTS_HOOKS="$(FAST_ROOT)/flow/minke_fde_gated/clock_tree.tcl $(FAST_ROOT)/flow/minke_fde_gated/clock_repair.tcl" \
    TOP_GRT_HOOKS=$(FAST_ROOT)/flow/minke_fde_fast/hold_takeback.tcl $(1)

.PHONY: minke_fde_fast-place minke_fde_fast-cts minke_fde_fast-grt minke_fde_fast-final minke_fde_fast-report
minke_fde_fast-place minke_fde_fast-cts minke_fde_fast-grt minke_fde_fast-final minke_fde_fast-report \
minke_fde_fast-report-final minke_fde_fast-check minke_fde_fast-picture-routed: fast-rtl
	$(call top_fast,$(patsubst minke_fde_fast-%,minke_fde-%,$@) \
	    MINKE_FDE_ROUTED_PICTURE=$(FAST_ROOT)/runs/minke_fde_fast_routed.png)

# SIGN-OFF
# Each fast level's whole run. The top's levels check reads the fast lane's run.
.PHONY: signoff-fde_lane_fast signoff-minke_fde_fast
signoff-fde_lane_fast: fde_lane_fast-final
	cd $(FAST_ROOT) && $(SIGNOFF) run signoff/fde_lane_fast.toml --out $(FAST_ROOT)/build/signoff/fde_lane_fast
signoff-minke_fde_fast: minke_fde_fast-final
	cd $(FAST_ROOT) && $(SIGNOFF) run signoff/minke_fde_fast.toml --out $(FAST_ROOT)/build/signoff/minke_fde_fast

# SRAM CLOCKS
.PHONY: sram-clocks-fast
sram-clocks-fast:
	$(call sram_clocks,$(LANE_FAST_RESULTS)/6_final.v,fakeram7_256x32,5)
	$(call sram_clocks,$(TOP_FAST_RESULTS)/6_final.v,fakeram_256x128,2)

# OWN CHECKS OF THE FAST LEVELS
# Release 1.0's own checks, on the fast databases and on the whole sign-off runs of both
# fast levels, with the fast grade's constraints wherever a mode has them.
FAST_LANE_SIGNOFF ?= $(FAST_ROOT)/build/signoff/fde_lane_fast
FAST_TOP_SIGNOFF ?= $(FAST_ROOT)/build/signoff/minke_fde_fast
fast_signoff_runs = FLAT_LANE_SIGNOFF=$(FAST_LANE_SIGNOFF) FLAT_TOP_SIGNOFF=$(FAST_TOP_SIGNOFF) FLAT_GRADE=fast

.PHONY: flat-timing-fast clock-skew-fast xprop-fast targets-fast scan-shift-lane-fast scan-shift-top-fast
flat-timing-fast:
	cd $(FAST_ROOT) && $(fast_signoff_runs) FLAT_LOG_FOLDER=$(MINKE_FDE_FAST_BUILD)/flat \
	    $(call timing_session,scripts/flat_timing.tcl)
clock-skew-fast:
	cd $(FAST_ROOT) && $(fast_signoff_runs) CLOCK_SKEW_LOG_FOLDER=$(MINKE_FDE_FAST_BUILD)/clock_skew \
	    $(call timing_session,scripts/clock_skew.tcl)

# SCAN SHIFT
SCAN_FAST_BUILD = $(FAST_ROOT)/build/scan_fast
# The fast settings name the SLVT fill cells, which the netlists leave out.
scan_fast = $(MAKE) --no-print-directory -f $(FAST_ROOT)/Makefile $(1) SCAN_BUILD=$(SCAN_FAST_BUILD) \
    LANE_CONFIG=$(LANE_FAST_CONFIG) TOP_CONFIG=$(TOP_FAST_CONFIG) \
    SCAN_LANE_DB=$(LANE_FAST_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_FAST_RESULTS)/6_final.odb \
    LANE_LEF=$(LANE_FAST_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_FAST_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_FAST_VIEWS)/fde_lane_FF.lib
scan-shift-lane-fast: $(LANE_FAST_RESULTS)/6_final.odb
	$(call scan_fast,scan-shift-lane)
scan-shift-top-fast: $(LANE_FAST_RESULTS)/6_final.odb $(TOP_FAST_RESULTS)/6_final.odb
	$(call scan_fast,scan-shift-top)

# FOUR-STATE RESET CHECK
XPROP_FAST_BUILD = $(FAST_ROOT)/build/xprop_fast
xprop-fast: fast-rtl
	mkdir -p $(XPROP_FAST_BUILD)
	$(call xprop_files,$(FAST_BUILD),$(XPROP_FAST_BUILD)/files.f)
	$(call simulate,$(XPROP_FAST_BUILD)/files.f,minke_fde_xprop_tb,,$(XPROP_FAST_BUILD)/xprop.log) \
	    || { tail -20 $(XPROP_FAST_BUILD)/xprop.log; exit 1; }
	grep -q '^XPROP PASS' $(XPROP_FAST_BUILD)/xprop.log
	@echo "xprop-fast: no control output of the fast RTL is unknown after reset"

# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
targets-fast:
	python3 $(FAST_ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_FAST_RESULTS)/6_final.def,$(FAST_LANE_SIGNOFF)/report.json \
	    --level minke_fde=$(TOP_FAST_RESULTS)/6_final.def,$(FAST_TOP_SIGNOFF)/report.json

# SRAM STAGES
.PHONY: sram-timing-fast
sram-timing-fast:
	$(call sram_timing,DESIGN_CONFIG=$(LANE_FAST_CONFIG) WORK_HOME=$(FDE_LANE_FAST_BUILD) FDE_LANE_ROOT=$(FAST_ROOT),$(LANE_FAST_RESULTS),$(LANE_FAST_SDC),$(FDE_LANE_FAST_BUILD)/sram_timing.rpt)
	$(call sram_timing,DESIGN_CONFIG=$(TOP_FAST_CONFIG) WORK_HOME=$(MINKE_FDE_FAST_BUILD) MINKE_FDE_ROOT=$(FAST_ROOT) \
	    LANE_LEF=$(LANE_FAST_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_FAST_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_FAST_VIEWS)/fde_lane_FF.lib,$(TOP_FAST_RESULTS),$(TOP_FAST_SDC),$(MINKE_FDE_FAST_BUILD)/sram_timing.rpt)
	cat $(FDE_LANE_FAST_BUILD)/sram_timing.rpt $(MINKE_FDE_FAST_BUILD)/sram_timing.rpt

# SIGN-OFF, EARLY
# Each fast level's constraints at every mode and corner, on its synthesized netlist. The
# fast top is synthesized for this on the placed frozen lane's views, which have the fast
# lane's ports, in a build folder of its own, so that CI needs no back end of the fast lane.
EARLY_FAST_TOP_BUILD = $(BUILD)/ci/minke_fde_fast
.PHONY: early-fast
early-fast: fast-rtl $(LANE_PLACED_VIEWS)/fde_lane.lef
	$(call lane_fast,$(FDE_LANE_FAST_BUILD)/synth/fde_lane.v)
	$(call top_fast,$(EARLY_FAST_TOP_BUILD)/synth/minke_fde.v MINKE_FDE_BUILD=$(EARLY_FAST_TOP_BUILD) \
	    LANE_LEF=$(LANE_PLACED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/fde_lane_FF.lib)
	cd $(FAST_ROOT) && $(SIGNOFF) run signoff/fde_lane_fast.toml --early $(FDE_LANE_FAST_BUILD)/synth/fde_lane.v \
	    --out $(BUILD)/ci/early_fde_lane_fast
	cd $(FAST_ROOT) && $(SIGNOFF) run signoff/minke_fde_fast.toml --early $(EARLY_FAST_TOP_BUILD)/synth/minke_fde.v \
	    --out $(BUILD)/ci/early_minke_fde_fast
