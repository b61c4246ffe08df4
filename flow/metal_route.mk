METAL_ROUTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_HOME
include $(METAL_ROUTE_ROOT)/tools/tools.mk
endif

# ROUTING OF THE CHANGED NETS
# The changed nets of a metal-only change are routed alone on M2 to M4, in a scratch
# session that holds every other net as special wiring, and their wiring is spliced into
# the patched DEF. The session reads release 1.3's top settings, platform and LEFs.
METAL_ROUTE_SCRIPT = $(METAL_ROUTE_ROOT)/flow/minke_fde_metal/route_changed.tcl
METAL_ROUTE_SPLICE = python3 $(METAL_ROUTE_ROOT)/scripts/splice_routes.py \
    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_ROUTE_LANE_LEF ?= $(METAL_ROUTE_ROOT)/build/fde_lane_spares/views/fde_lane.lef
METAL_WIRING_CHECK ?= $(TOOLS_HOME)/metal_route_check.tcl
METAL_ROUTE_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(METAL_ROUTE_ROOT)/flow/minke_fde_spares/config.mk \
    MINKE_FDE_ROOT=$(METAL_ROUTE_ROOT) LANE_LEF=$(METAL_ROUTE_LANE_LEF)

# $(call metal_route,PATCHED_DEF,CHANGED_NETS,FOLDER,BASE_DEF) writes FOLDER/spliced.def,
# with the scratch DEF, the router's violations and each spliced net's length beside it.
# Given the base release's routed DEF, the splice also counts the V1 vias that land away
# from the base's V1 points, since the frozen M1 layer sees each as new metal.
define metal_route
	rm -rf $(3)/scratch.def $(3)/spliced.def $(3)/route_drc.rpt
	mkdir -p $(3)
	METAL_PATCHED_DEF=$(abspath $(1)) METAL_CHANGED_NETS=$(abspath $(2)) \
	METAL_SCRATCH_DEF=$(abspath $(3))/scratch.def METAL_DRC_REPORT=$(abspath $(3))/route_drc.rpt \
	METAL_WIRING_CHECK=$(METAL_WIRING_CHECK) \
	    $(METAL_ROUTE_FLOW) WORK_HOME=$(abspath $(3)) run RUN_SCRIPT=$(METAL_ROUTE_SCRIPT) \
	    RUN_LOG_NAME_STEM=route_changed > /dev/null \
	    || { tail -20 $(3)/logs/asap7/minke_fde/base/route_changed.log; exit 1; }
	grep -h "^Changed nets\|^Held nets\|^Router DRC count\|^Wiring faults" $(3)/logs/asap7/minke_fde/base/route_changed.log
	$(METAL_ROUTE_SPLICE) --patched $(1) --scratch $(3)/scratch.def --nets $(2) \
	    --out $(3)/spliced.def --summary $(3)/spliced_nets.txt $(if $(4),--reference $(4))
endef

# TRIAL
# Thirty signal nets of the register file, each wired on M2 to M4 alone in release 1.3's
# final top, lose their wiring and are routed again. The spliced DEF stripped of them once
# more must equal the stripped one, and a scratch DEF with one of them on M5 must fail.
METAL_TRIAL = $(METAL_ROUTE_ROOT)/build/metal_route_trial
METAL_TRIAL_BASE = $(METAL_ROUTE_ROOT)/build/minke_fde_spares/results/asap7/minke_fde/base/6_final.def
METAL_TRIAL_NETS = _00006_ _00036_ _00038_ _00090_ _00096_ _00098_ _00222_ _00232_ _00234_ _00431_ \
    _01453_ _01465_ _01523_ _01527_ _01534_ _01536_ _02635_ _02728_ _02818_ _02968_ _02972_ _03190_ \
    _03194_ net19629 net20551 net20609 net20836 net20849 net21919 net23448
.PHONY: metal-route-trial
metal-route-trial:
	mkdir -p $(METAL_TRIAL)
	printf '%s\n' $(METAL_TRIAL_NETS) > $(METAL_TRIAL)/nets.txt
	$(METAL_ROUTE_SPLICE) --strip --patched $(METAL_TRIAL_BASE) --nets $(METAL_TRIAL)/nets.txt --out $(METAL_TRIAL)/stripped.def
	$(call metal_route,$(METAL_TRIAL)/stripped.def,$(METAL_TRIAL)/nets.txt,$(METAL_TRIAL),$(METAL_TRIAL_BASE))
	$(METAL_ROUTE_SPLICE) --strip --patched $(METAL_TRIAL)/spliced.def --nets $(METAL_TRIAL)/nets.txt --out $(METAL_TRIAL)/restripped.def
	cmp $(METAL_TRIAL)/stripped.def $(METAL_TRIAL)/restripped.def
	$(METAL_ROUTE_SPLICE) --patched $(METAL_TRIAL)/stripped.def --scratch $(METAL_TRIAL_BASE) --nets $(METAL_TRIAL)/nets.txt \
	    --out $(METAL_TRIAL)/original.def --summary $(METAL_TRIAL)/original_nets.txt
	cmp $(METAL_TRIAL_BASE) $(METAL_TRIAL)/original.def
	LC_ALL=C join --header $(METAL_TRIAL)/original_nets.txt $(METAL_TRIAL)/spliced_nets.txt | column -t
	sed '/^    - _00038_ /,/ ;$$/ s/+ ROUTED M[234] /+ ROUTED M5 /' $(METAL_TRIAL)/scratch.def > $(METAL_TRIAL)/scratch_on_m5.def
	! $(METAL_ROUTE_SPLICE) --patched $(METAL_TRIAL)/stripped.def --scratch $(METAL_TRIAL)/scratch_on_m5.def \
	    --nets $(METAL_TRIAL)/nets.txt --out $(METAL_TRIAL)/spliced_on_m5.def 2> $(METAL_TRIAL)/splice_on_m5.log
	grep "^FAIL splice: _00038_: .* on M5" $(METAL_TRIAL)/splice_on_m5.log
