COMPACT_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_HOME
include $(COMPACT_CHECKS_ROOT)/tools/tools.mk
endif

# COMPACT FLOORPLAN CASES
# The floorplan check holds the compact levels to their own settings: the lane to the
# starting utilization frozen with its outline, the top to the CEF SRAM's gap and to its
# own chain limit. Each case runs the check with the level's settings on a small bad
# layout, looks for its own failure and for a pass of the items that the other cases fail.
FDE_LANE_COMPACT_BUILD ?= $(COMPACT_CHECKS_ROOT)/build/fde_lane_compact
MINKE_FDE_COMPACT_BUILD ?= $(COMPACT_CHECKS_ROOT)/build/minke_fde_compact
LANE_COMPACT_SETTINGS ?= $(addprefix $(COMPACT_CHECKS_ROOT)/flow/,fde_lane/config.mk fde_lane_gated/config.mk \
    fde_lane_fast/config.mk fde_lane_spares/config.mk fde_lane_compact/config.mk)
TOP_COMPACT_SETTINGS ?= $(addprefix $(COMPACT_CHECKS_ROOT)/flow/,minke_fde/config.mk minke_fde_gated/config.mk \
    minke_fde_fast/config.mk minke_fde_spares/config.mk minke_fde_compact/config.mk)
COMPACT_CASES = $(COMPACT_CHECKS_ROOT)/tests/cases
COMPACT_LEFS = $(FLOW_HOME)/platforms/asap7/lef
COMPACT_LANE_CASE_LEFS = $(COMPACT_LEFS)/asap7_tech_1x_201209.lef $(COMPACT_LEFS)/fakeram7_256x32.lef
COMPACT_TOP_CASE_LEFS = $(COMPACT_LEFS)/asap7_tech_1x_201209.lef $(COMPACT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(COMPACT_LEFS)/fakeram_256x128.lef $(COMPACT_CASES)/minke_fde_compact_lane.lef
COMPACT_LANE_LOG = $(FDE_LANE_COMPACT_BUILD)/check_case
COMPACT_TOP_LOG = $(MINKE_FDE_COMPACT_BUILD)/check_case
# $(call compact_lane_case,CASE,SETTINGS)
compact_lane_case = python3 $(COMPACT_CHECKS_ROOT)/scripts/check_floorplan.py \
    --def $(COMPACT_CASES)/fde_lane_compact_utilization.def $(addprefix --config ,$(2)) \
    --lef $(COMPACT_LANE_CASE_LEFS) --unstitched > $(COMPACT_LANE_LOG)_$(1).log
# $(call compact_top_case,CASE,DEF,SETTINGS,OPTIONS)
compact_top_case = python3 $(COMPACT_CHECKS_ROOT)/scripts/check_floorplan.py --def $(2) $(addprefix --config ,$(3)) \
    --lef $(COMPACT_TOP_CASE_LEFS) $(4) > $(COMPACT_TOP_LOG)_$(1).log

.PHONY: fde_lane_compact-check-case minke_fde_compact-check-case
# The lane's check must fail on a lane at its frozen outline that holds only its SRAMs,
# and on a lane whose outline is not the one frozen in its settings.
fde_lane_compact-check-case:
	mkdir -p $(FDE_LANE_COMPACT_BUILD)
	! $(call compact_lane_case,utilization,$(LANE_COMPACT_SETTINGS))
	grep "^FAIL utilization: .*, the level's frozen value" $(COMPACT_LANE_LOG)_utilization.log
	grep "^PASS outline:aspect" $(COMPACT_LANE_LOG)_utilization.log
	! $(call compact_lane_case,outline,$(LANE_COMPACT_SETTINGS) $(COMPACT_CASES)/fde_lane_compact_outline.mk)
	grep "^FAIL outline:frozen: 96.768 x 69.120 um, frozen outline 99.792 x 71.280 um" $(COMPACT_LANE_LOG)_outline.log
	@echo "CASE compact lane: failed on its utilization and on an outline other than the frozen one, as expected"

# The top's check must fail on a die width rounded up, on the CEF SRAM at the north lanes'
# origin as in release 1.0, on the CEF SRAM's top beyond the die, on a clk chain of 702
# flops, on two clk chains over 700 and on a chain limit set over 701.
minke_fde_compact-check-case:
	mkdir -p $(MINKE_FDE_COMPACT_BUILD)
	! $(call compact_top_case,wide,$(COMPACT_CASES)/minke_fde_compact_wide.def,$(TOP_COMPACT_SETTINGS),--unstitched)
	grep "^FAIL outline:aspect: 240.624 x 192.240 um" $(COMPACT_TOP_LOG)_wide.log
	grep "^PASS macros:cef_gap" $(COMPACT_TOP_LOG)_wide.log
	grep "^PASS pins:rx_gap" $(COMPACT_TOP_LOG)_wide.log
	grep "^PASS macros:cef_top" $(COMPACT_TOP_LOG)_wide.log
	! $(call compact_top_case,cef_gap,$(COMPACT_CASES)/minke_fde_compact_cef_gap.def,$(TOP_COMPACT_SETTINGS),--unstitched)
	grep "^FAIL macros:cef_gap: CEF SRAM 0.240 um above" $(COMPACT_TOP_LOG)_cef_gap.log
	grep "^FAIL pins:rx_gap" $(COMPACT_TOP_LOG)_cef_gap.log
	grep "^PASS outline:aspect: 240.192 x 192.240 um" $(COMPACT_TOP_LOG)_cef_gap.log
	grep "^PASS macros:cef_top" $(COMPACT_TOP_LOG)_cef_gap.log
	! $(call compact_top_case,cef_high,$(COMPACT_CASES)/minke_fde_compact_cef_high.def,$(TOP_COMPACT_SETTINGS),--unstitched)
	grep "^FAIL macros:cef_top" $(COMPACT_TOP_LOG)_cef_high.log
	grep "^PASS macros:cef_gap" $(COMPACT_TOP_LOG)_cef_high.log
	grep "^PASS pins:rx_gap" $(COMPACT_TOP_LOG)_cef_high.log
	python3 $(COMPACT_CASES)/minke_fde_compact_chain.py --flops 702 699 > $(COMPACT_TOP_LOG)_chain.def
	! $(call compact_top_case,chain,$(COMPACT_TOP_LOG)_chain.def,$(TOP_COMPACT_SETTINGS))
	grep "^FAIL scan:chain16: 702 flops on clk, expected 1 to 701" $(COMPACT_TOP_LOG)_chain.log
	grep "^PASS scan:chain17: 699 flops on clk, expected 1 to 701" $(COMPACT_TOP_LOG)_chain.log
	grep "^PASS scan:own_limit" $(COMPACT_TOP_LOG)_chain.log
	python3 $(COMPACT_CASES)/minke_fde_compact_chain.py --flops 701 701 > $(COMPACT_TOP_LOG)_chains.def
	! $(call compact_top_case,chains,$(COMPACT_TOP_LOG)_chains.def,$(TOP_COMPACT_SETTINGS))
	grep "^FAIL scan:own_limit: 2 clk chains over 700" $(COMPACT_TOP_LOG)_chains.log
	grep "^PASS scan:chain16: 701 flops on clk, expected 1 to 701" $(COMPACT_TOP_LOG)_chains.log
	! $(call compact_top_case,chain_limit,$(COMPACT_TOP_LOG)_chain.def,$(TOP_COMPACT_SETTINGS) $(COMPACT_CASES)/minke_fde_compact_chain_limit.mk)
	grep "^FAIL settings:TOP_SCAN_CHAIN_LIMIT: 702" $(COMPACT_TOP_LOG)_chain_limit.log
	grep "^FAIL scan:chain16: 702 flops on clk, expected 1 to 700" $(COMPACT_TOP_LOG)_chain_limit.log
	@echo "CASE compact top: failed on each bad layout and setting, as expected"
