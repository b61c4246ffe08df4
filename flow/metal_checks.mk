METAL_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# METAL TOP
# The checks of release 1.4 read the metal top's final results, its whole sign-off run and
# release 1.3's lane, which the metal top reuses unchanged. METAL_RESULTS can point them at
# another results folder. The scan shift writes under build/scan_metal and every other
# check under build/minke_fde_metal_checks.
METAL_RESULTS ?= $(TOP_METAL_RESULTS)
METAL_CHECKS = $(METAL_CHECKS_ROOT)/build/minke_fde_metal_checks
METAL_TOP_SETTINGS = $(METAL_CHECKS_ROOT)/flow/minke_fde/config.mk $(METAL_CHECKS_ROOT)/flow/minke_fde_gated/config.mk \
    $(TOP_FAST_CONFIG) $(TOP_SPARES_CONFIG)
METAL_LANE_SIGNOFF ?= $(METAL_CHECKS_ROOT)/build/signoff/fde_lane_spares
METAL_TOP_SIGNOFF ?= $(METAL_CHECKS_ROOT)/build/signoff/minke_fde_metal

# Chain 16 passes the west strip beside STATUS bits [4:0], and the flag of STATUS[5] makes
# it 701 flops, one over the stitch's 700. The metal level allows that chain 701, since
# a load then takes 7.01 us at 100 MHz, within the 8 us that the chains are sized for.
METAL_CHAIN_LIMITS = 16=701

# SIGN-OFF
.PHONY: signoff-minke_fde_metal
signoff-minke_fde_metal: minke_fde_metal-final
	cd $(METAL_CHECKS_ROOT) && $(SIGNOFF) run signoff/minke_fde_metal.toml --out $(METAL_CHECKS_ROOT)/build/signoff/minke_fde_metal

# SPARE CHECK
# The metal top lists every spare that the change took, with its cell and nets, and holds
# the unused ones to release 1.3's rules. The reach of the clusters left complete is
# reported for the next change, not bound.
.PHONY: spares-check-metal spares-check-metal-case spares-placed-metal-case
spares-check-metal:
	mkdir -p $(METAL_CHECKS)
	$(call spare_check,$(METAL_RESULTS)/6_final.def,$(TOP_SPARES_LEFS),$(METAL_CHECKS)/spares.rpt) --used-allowed

# The check must pass a flop and an inverter taken into use as a toggle, which release
# 1.3's check fails, and fail when the used flop's clock leaves its cluster's tree or an
# unused gate has an open input.
SPARES_METAL_CASE = $(METAL_CHECKS)/spares_case
SPARES_METAL_CASE_DEF ?= $(METAL_RESULTS)/6_final.def
SPARES_METAL_CASE_LEFS ?= $(TOP_SPARES_LEFS)
spares-check-metal-case:
	rm -rf $(SPARES_METAL_CASE)
	mkdir -p $(SPARES_METAL_CASE)
	python3 $(METAL_CHECKS_ROOT)/tests/cases/spares_used.py --def $(SPARES_METAL_CASE_DEF) --lef $(SPARES_METAL_CASE_LEFS) \
	    --used $(SPARES_METAL_CASE)/used.def --clock-moved $(SPARES_METAL_CASE)/clock_moved.def \
	    --untied $(SPARES_METAL_CASE)/untied.def
	$(call spare_check,$(SPARES_METAL_CASE)/used.def,$(SPARES_METAL_CASE_LEFS),$(SPARES_METAL_CASE)/used.rpt) --used-allowed > /dev/null
	grep -q "D=spare_case_toggle_d" $(SPARES_METAL_CASE)/used.rpt
	! $(call spare_check,$(SPARES_METAL_CASE)/used.def,$(SPARES_METAL_CASE_LEFS),$(SPARES_METAL_CASE)/used_unlisted.rpt) > /dev/null
	grep "^SPARES FAIL: output .* is loaded on net spare_case_toggle" $(SPARES_METAL_CASE)/used_unlisted.rpt
	! $(call spare_check,$(SPARES_METAL_CASE)/clock_moved.def,$(SPARES_METAL_CASE_LEFS),$(SPARES_METAL_CASE)/clock_moved.rpt) \
	    --used-allowed > /dev/null
	grep "^SPARES FAIL: flop .* clock traces to" $(SPARES_METAL_CASE)/clock_moved.rpt
	! $(call spare_check,$(SPARES_METAL_CASE)/untied.def,$(SPARES_METAL_CASE_LEFS),$(SPARES_METAL_CASE)/untied.rpt) \
	    --used-allowed > /dev/null
	grep "^SPARES FAIL: input .* is unconnected" $(SPARES_METAL_CASE)/untied.rpt
	@echo "CASE spares used: the check lists the used spares and fails on both bad databases, as it must"

# CI runs the case on the spares lane at placement, which spares-placed-check builds.
spares-placed-metal-case: spares-placed-check
	$(MAKE) --no-print-directory -f $(METAL_CHECKS_ROOT)/Makefile spares-check-metal-case \
	    SPARES_METAL_CASE_DEF=$(LANE_SPARES_RESULTS)/3_4_place_resized.def SPARES_METAL_CASE_LEFS="$(LANE_SPARES_LEFS)"

# SRAM CLOCKS
.PHONY: sram-clocks-metal
sram-clocks-metal:
	$(call sram_clocks,$(METAL_RESULTS)/6_final.v,fakeram_256x128,2)

# FLOORPLAN AND CHAINS
# The metal top has no placement of its own, so its final DEF is read, from which the flow
# has taken the routing blockages. Its wires must still keep out of the keep-out.
.PHONY: minke_fde_metal-check minke_fde_metal-check-case
# $(call metal_floorplan,LIMITS,LOG)
metal_floorplan = python3 $(METAL_CHECKS_ROOT)/scripts/check_floorplan.py --def $(METAL_RESULTS)/6_final.def \
    $(addprefix --config ,$(METAL_TOP_SETTINGS)) --lef $(TOP_SPARES_LEFS) \
    --signoff $(METAL_CHECKS_ROOT)/signoff/minke_fde_metal.toml --routed $(addprefix --chain-limit ,$(1)) > $(2)
minke_fde_metal-check:
	mkdir -p $(METAL_CHECKS)
	$(call metal_floorplan,$(METAL_CHAIN_LIMITS),$(METAL_CHECKS)/floorplan.log) || { grep -v "^PASS" $(METAL_CHECKS)/floorplan.log; exit 1; }
	grep -E "^(NOTE|PASS scan:chain1[678])" $(METAL_CHECKS)/floorplan.log
	tail -1 $(METAL_CHECKS)/floorplan.log

# The check must fail on the flag's chain at the stitch's own limit of 700, and on no
# other item.
minke_fde_metal-check-case:
	mkdir -p $(METAL_CHECKS)
	! $(call metal_floorplan,,$(METAL_CHECKS)/floorplan_case.log)
	grep "^FAIL scan:chain16: 701 flops on clk, expected 1 to 700" $(METAL_CHECKS)/floorplan_case.log
	[ "$$(grep -c '^FAIL' $(METAL_CHECKS)/floorplan_case.log)" -eq 1 ]
	@echo "CASE chain limit: the floorplan check fails on 701 flops at a limit of 700, as it must"

# SCAN SHIFT
# Every chain of the metal top with release 1.3's lane. The two spare flops that the
# change took have their scan enable on the design's, so they are counted in their chains.
SCAN_METAL_BUILD = $(METAL_CHECKS_ROOT)/build/scan_metal
METAL_TOP_CONFIG ?= $(TOP_SPARES_CONFIG)
METAL_SCAN_EDITS ?=
# $(call scan_metal,TARGET AND SETTINGS)
scan_metal = $(MAKE) --no-print-directory -f $(METAL_CHECKS_ROOT)/Makefile SCAN_BUILD=$(SCAN_METAL_BUILD) \
    LANE_CONFIG=$(LANE_SPARES_CONFIG) TOP_CONFIG=$(METAL_TOP_CONFIG) \
    SCAN_LANE_DB=$(LANE_SPARES_RESULTS)/6_final.odb SCAN_TOP_DB=$(METAL_RESULTS)/6_final.odb \
    SCAN_TOP_EDITS="$(METAL_SCAN_EDITS)" LANE_LEF=$(LANE_SPARES_VIEWS)/fde_lane.lef \
    LANE_LIB_SLOW=$(LANE_SPARES_VIEWS)/fde_lane_SS.lib LANE_LIB_FAST=$(LANE_SPARES_VIEWS)/fde_lane_FF.lib $(1)
.PHONY: scan-shift-top-metal scan-shift-top-metal-case
scan-shift-top-metal: $(LANE_SPARES_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.odb
	$(call scan_metal,scan-shift-top SCAN_TOP_LIMITS=$(METAL_CHAIN_LIMITS))

# The shift must fail on the flag's chain at the stitch's own limit of 700, and on that
# chain alone.
scan-shift-top-metal-case: $(LANE_SPARES_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.odb
	! $(call scan_metal,scan-shift-top SCAN_BUILD=$(SCAN_METAL_BUILD)/case)
	grep "^SCAN FAIL chain 16: 701 flops, expected 627 to 700" $(SCAN_METAL_BUILD)/case/top/scan.log
	[ "$$(grep -c '^SCAN FAIL chain' $(SCAN_METAL_BUILD)/case/top/scan.log)" -eq 1 ]
	@echo "CASE chain limit: the shift fails on 701 flops at a limit of 700, as it must"

# FLAT TIMING AND CLOCK SKEW
# The metal top's and the spares lane's whole sign-off runs, with the fast grade's
# constraints.
metal_signoff_runs = FLAT_LANE_SIGNOFF=$(METAL_LANE_SIGNOFF) FLAT_TOP_SIGNOFF=$(METAL_TOP_SIGNOFF) FLAT_GRADE=fast
.PHONY: flat-timing-metal clock-skew-metal
flat-timing-metal:
	cd $(METAL_CHECKS_ROOT) && $(metal_signoff_runs) FLAT_LOG_FOLDER=$(METAL_CHECKS)/flat \
	    $(call timing_session,scripts/flat_timing.tcl)
clock-skew-metal:
	cd $(METAL_CHECKS_ROOT) && $(metal_signoff_runs) CLOCK_SKEW_LOG_FOLDER=$(METAL_CHECKS)/clock_skew \
	    $(call timing_session,scripts/clock_skew.tcl)

# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
.PHONY: targets-metal
targets-metal:
	python3 $(METAL_CHECKS_ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_SPARES_RESULTS)/6_final.def,$(METAL_LANE_SIGNOFF)/report.json \
	    --level minke_fde=$(METAL_RESULTS)/6_final.def,$(METAL_TOP_SIGNOFF)/report.json

# POWER
# The metal top's power over the frame beside release 1.3's, with the spares that the
# change took in a row of their own.
METAL_SPARES_TOP_SIGNOFF ?= $(METAL_CHECKS_ROOT)/build/signoff/minke_fde_spares
.PHONY: power-metal
power-metal:
	mkdir -p $(METAL_CHECKS)
	python3 $(METAL_CHECKS_ROOT)/scripts/power_table.py --fixed-mw 9.0 \
	    --run "1.3 frame=$(METAL_SPARES_TOP_SIGNOFF)" --run "1.4 frame=$(METAL_TOP_SIGNOFF)" \
	    --used "1.4 frame=$(METAL_CHECKS)/spares.rpt" > $(METAL_CHECKS)/power.rst || { cat $(METAL_CHECKS)/power.rst; exit 1; }
	cat $(METAL_CHECKS)/power.rst

# SIGN-OFF, EARLY
# The metal level's constraints at every mode and corner, on the patched RTL synthesized
# on the placed frozen lane's views, as for release 1.3, so that CI needs no back end.
EARLY_METAL_TOP_BUILD = $(BUILD)/ci/minke_fde_metal
.PHONY: early-metal
early-metal: metal-rtl $(LANE_PLACED_VIEWS)/fde_lane.lef
	$(call top_metal,$(EARLY_METAL_TOP_BUILD)/synth/minke_fde.v MINKE_FDE_BUILD=$(EARLY_METAL_TOP_BUILD) \
	    LANE_LEF=$(LANE_PLACED_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_PLACED_VIEWS)/fde_lane_SS.lib \
	    LANE_LIB_FAST=$(LANE_PLACED_VIEWS)/fde_lane_FF.lib)
	cd $(METAL_CHECKS_ROOT) && $(SIGNOFF) run signoff/minke_fde_metal.toml --early $(EARLY_METAL_TOP_BUILD)/synth/minke_fde.v \
	    --out $(BUILD)/ci/early_minke_fde_metal
