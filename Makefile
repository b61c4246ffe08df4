ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/tools/metal.mk
include $(ROOT)/flow/fde_lane.mk
include $(ROOT)/flow/minke_fde.mk

SIGNOFF ?= signoff
BUILD = $(ROOT)/build
include $(ROOT)/tests/scan/scan.mk
design_list = $(shell python3 -c "import json; d = json.load(open('$(ROOT)/design.json')); print(' '.join($(1)))")
RTL_FILES = $(call design_list,d['files'])
BENCH_FILES = $(call design_list,d['bench']['files'])
BENCH_RUNS = $(call design_list,a.split('=', 1)[1] for a in d['bench']['plusargs'])
SIM_MODELS = $(wildcard $(ROOT)/tb/models/*.v)

.PHONY: all test ci model-test sim function early signoff
all: fde_lane-place

# MODEL
model-test:
	cd $(ROOT) && python3 -m pytest -q model

# TESTBENCH IN THE SIMULATOR
$(BUILD)/sim/files.f: $(ROOT)/design.json
	mkdir -p $(dir $@)
	printf '%s\n' $(SIM_MODELS) $(addprefix $(ROOT)/,$(RTL_FILES) $(BENCH_FILES)) > $@

sim: $(BUILD)/sim/files.f
	@cd $(ROOT) && for run in $(BENCH_RUNS); do \
	  $(call simulate,$<,minke_fde_tb,+test=$$run,$(BUILD)/sim/$$run.log); \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(BUILD)/sim/$$run.log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (see build/sim/$$run.log)"; failed=1; fi; \
	done; [ -z "$$failed" ]

# SIGN-OFF, FUNCTION
# lock, design description, testbench, coverage and mutants, as CI runs them
function:
	cd $(ROOT) && $(SIGNOFF) run signoff/minke_fde.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# The same checks of the ECO'd copy, which make writes under build/eco from the patches.
.PHONY: eco-function
eco-function: eco-rtl
	cd $(ROOT) && $(SIGNOFF) run signoff/minke_fde_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/eco_function

# SIGN-OFF, EARLY
# Each level's constraints, at every mode and corner, on the lane's placed DEF and on
# the top's synthesized netlist.
# The top is synthesized on the placed lane's views in a build folder of its own, so that
# CI needs no back end of the lane.
EARLY_TOP_BUILD = $(BUILD)/ci/minke_fde
early: $(LANE_RESULTS)/3_3_place_gp.def $(LANE_PLACED_VIEWS)/fde_lane.lef
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(EARLY_TOP_BUILD)/synth/minke_fde.v MINKE_FDE_BUILD=$(EARLY_TOP_BUILD) \
	    LANE_LEF=$(LANE_PLACED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/fde_lane_FF.lib
	cd $(ROOT) && $(SIGNOFF) run signoff/fde_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.def --out $(BUILD)/ci/early_fde_lane
	cd $(ROOT) && $(SIGNOFF) run signoff/minke_fde.toml --early $(EARLY_TOP_BUILD)/synth/minke_fde.v --out $(BUILD)/ci/early_minke_fde

# CONTINUOUS INTEGRATION
# The top's floorplan case writes its log into the top's build folder, which a clean
# clone does not have.
.PHONY: ci-folders
ci-folders:
	mkdir -p $(MINKE_FDE_BUILD)

test: ci
ci: model-test xprop xprop-case views-check-placed views-check-placed-cases function eco-function gated-function fast-function eco-deepfade-frozen fde_lane-gate fde_lane-gate-cases fde_lane-equivalence fde_lane-equivalence-case early early-gated early-fast early-spares early-metal metal-function metal-newcases-fast metal-newcases-fast-case xprop-metal xprop-metal-case fde_lane-check fde_lane-check-case fde_lane_fast-check spares-placed-check \
    spares-placed-metal-case ci-folders minke_fde-check-case early-compact

# FOUR-STATE RESET CHECK
# After both resets at their minimum lengths, no control output may be unknown.
XPROP_TB = $(ROOT)/tests/xprop/minke_fde_xprop_tb.sv
# $(call xprop_files,RTL FOLDER,FILE LIST)
xprop_files = printf '%s\n' $(SIM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) $(XPROP_TB) > $(2)
.PHONY: xprop xprop-case
xprop:
	mkdir -p $(BUILD)/xprop
	$(call xprop_files,$(ROOT),$(BUILD)/xprop/files.f)
	$(call simulate,$(BUILD)/xprop/files.f,minke_fde_xprop_tb,,$(BUILD)/xprop/xprop.log) || { tail -20 $(BUILD)/xprop/xprop.log; exit 1; }
	grep -q '^XPROP PASS' $(BUILD)/xprop/xprop.log
	@echo "xprop: no control output is unknown after reset"

# The check must fail when a handshake flag loses its reset.
xprop-case:
	rm -rf $(BUILD)/xprop_case
	mkdir -p $(BUILD)/xprop_case
	cp -r $(ROOT)/rtl $(BUILD)/xprop_case/
	cd $(BUILD)/xprop_case && patch -p1 --no-backup-if-mismatch < $(ROOT)/tests/cases/xprop_aw_held_no_reset.patch
	$(call xprop_files,$(BUILD)/xprop_case,$(BUILD)/xprop_case/files.f)
	! $(call simulate,$(BUILD)/xprop_case/files.f,minke_fde_xprop_tb,,$(BUILD)/xprop_case/xprop.log)
	grep -q '^XPROP FAIL' $(BUILD)/xprop_case/xprop.log
	@echo "xprop: the check fails on the bad case, as it must"


# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
# SLVT share at each level and the drop of both levels added rail by rail, from each
# level's final DEF and its whole sign-off run.
.PHONY: targets targets-case
targets:
	python3 $(ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_RESULTS)/6_final.def,$(BUILD)/signoff/fde_lane/report.json \
	    --level minke_fde=$(TOP_RESULTS)/6_final.def,$(BUILD)/signoff/minke_fde/report.json

# The check must fail on a level with two thirds SLVT cells and 2.9% of drop.
targets-case:
	! python3 $(ROOT)/scripts/check_targets.py \
	    --level bad=$(ROOT)/tests/cases/targets_bad/level.def,$(ROOT)/tests/cases/targets_bad/report.json \
	    --level fde_lane=$(ROOT)/tests/cases/targets_bad/level.def,$(ROOT)/tests/cases/targets_bad/report.json \
	    > $(BUILD)/targets_case.log
	grep -q "^FAIL slvt:bad" $(BUILD)/targets_case.log
	grep -q "^FAIL drop:VDD" $(BUILD)/targets_case.log
	@echo "The targets check fails on the bad case, as it must"

# FLAT TIMING
# Both levels' extracted netlists and parasitics from their whole sign-off runs, every mode
# at SS and FF.
.PHONY: flat-timing
flat-timing:
	cd $(ROOT) && $(call timing_session,scripts/flat_timing.tcl)

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on each, then the
# project's own checks, first on the frozen design, then on the ECO'd one, then on the
# gated one of release 1.1, the fast grade of release 1.2, release 1.3, the fast grade with
# spare cells, release 1.4's metal change and release 1.6, the compact derivative, and
# last the view check of every level. Each step runs whatever failed before it, and the
# target fails at the end if any did.
SIGNOFF_STEPS = signoff-fde_lane signoff-minke_fde scan-shift-lane scan-shift-top xprop flat-timing clock-skew targets \
    eco-rtl eco-deepfade-frozen fde_lane-eco-equivalence fde_lane-eco-equivalence-case signoff-fde_lane_eco signoff-minke_fde_eco scan-shift-lane-eco scan-shift-top-eco \
    xprop-eco flat-timing-eco clock-skew-eco targets-eco \
    gated-rtl signoff-fde_lane_gated signoff-minke_fde_gated sram-clocks-gated sram-clocks-gated-case fde_lane_gated-check \
    minke_fde_gated-check scan-shift-lane-gated scan-shift-top-gated xprop-gated flat-timing-gated clock-skew-gated targets-gated \
    fast-rtl signoff-fde_lane_fast signoff-minke_fde_fast sram-clocks-fast fde_lane_fast-check minke_fde_fast-check \
    scan-shift-lane-fast scan-shift-top-fast xprop-fast flat-timing-fast clock-skew-fast targets-fast \
    signoff-fde_lane_spares signoff-minke_fde_spares spares-check spares-check-case sram-clocks-spares \
    fde_lane_spares-check minke_fde_spares-check scan-shift-lane-spares scan-shift-top-spares xprop-spares \
    flat-timing-spares clock-skew-spares targets-spares \
    signoff-minke_fde_metal metal-masks metal-masks-case metal-held-nets metal-held-nets-case metal-paths \
    spares-check-metal spares-check-metal-case sram-clocks-metal minke_fde_metal-check minke_fde_metal-check-case \
    scan-shift-top-metal scan-shift-top-metal-case xprop-metal xprop-metal-case flat-timing-metal clock-skew-metal \
    targets-metal metal-newcases-fast \
    signoff-fde_lane_compact signoff-minke_fde_compact spares-check-compact spares-check-compact-case sram-clocks-compact \
    fde_lane_compact-check fde_lane_compact-check-case minke_fde_compact-check minke_fde_compact-check-case bump-map-case \
    scan-shift-lane-compact scan-shift-top-compact scan-shift-top-compact-case xprop-compact flat-timing-compact \
    clock-skew-compact targets-compact power-compact \
    $(addprefix views-check-,$(VIEWS_LANES) $(VIEWS_TOPS))
.PHONY: signoff signoff-fde_lane signoff-minke_fde
signoff-fde_lane: fde_lane-final
	cd $(ROOT) && $(SIGNOFF) run signoff/fde_lane.toml --out $(BUILD)/signoff/fde_lane
signoff-minke_fde: minke_fde-final
	cd $(ROOT) && $(SIGNOFF) run signoff/minke_fde.toml --out $(BUILD)/signoff/minke_fde
# The last line counts the levels' verdicts, since SIGNOFF OPEN passes a step as PASS does.
SIGNOFF_LEVELS = fde_lane minke_fde fde_lane_eco minke_fde_eco fde_lane_gated minke_fde_gated fde_lane_fast minke_fde_fast \
    fde_lane_spares minke_fde_spares minke_fde_metal fde_lane_compact minke_fde_compact
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -f $(ROOT)/Makefile $$step || failed="$$failed $$step"; \
	done; \
	counts=$$(python3 $(ROOT)/scripts/signoff_verdicts.py $(BUILD) $(SIGNOFF_LEVELS) | tail -1); \
	if [ -n "$$failed" ]; then echo "make signoff: $$counts; failed:$$failed"; exit 1; fi; \
	echo "make signoff: $$counts, every own check passed"

# The flat timing must fail when the core clock loses 300 ps more to uncertainty.
.PHONY: flat-timing-case
flat-timing-case:
	mkdir -p $(BUILD)/flat_case
	cd $(ROOT) && ! FLAT_EXTRA_SDC=$(ROOT)/tests/cases/flat_timing_tight.sdc FLAT_LOG_FOLDER=$(BUILD)/flat_case \
	    $(call timing_session,scripts/flat_timing.tcl) > $(BUILD)/flat_case/flat.log 2>&1
	grep -q "^FLAT func SS setup -.*FAIL" $(BUILD)/flat_case/flat.log
	grep -q "^FLAT TIMING FAIL" $(BUILD)/flat_case/flat.log
	@echo "Flat timing fails on the bad case, as it must"

# ECO, CLOCK SKEW AND HAND-OFF
include $(ROOT)/tests/eco/eco.mk
include $(ROOT)/tests/clock/clock.mk
include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/views.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/flow/gated.mk
include $(ROOT)/flow/fast.mk
include $(ROOT)/flow/spares.mk
include $(ROOT)/flow/metal.mk
include $(ROOT)/tests/metal/metal.mk
include $(ROOT)/flow/metal_checks.mk
include $(ROOT)/flow/compact.mk
include $(ROOT)/flow/bumps_case.mk
include $(ROOT)/flow/compact_checks.mk
