METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# METAL COPIES
# Release 1.4 is a change of the top's registers made in the metal layers of release 1.3's
# routed top. Its RTL is the fast RTL with metal/rtl.patch applied to a copy, and its
# testbench is the ECO'd testbench with metal/tb.patch applied to a copy.
METAL_BUILD = $(METAL_ROOT)/build/metal
METAL_KEYS = $(METAL_BUILD)/keys

# $(call metal_copy,NAME,SOURCE FOLDER,DONE FILE OF THE SOURCE)
define metal_copy
$(METAL_KEYS)/$(1).key: $(3) FORCE
	@mkdir -p $(METAL_KEYS)
	@cd $(METAL_ROOT) && sha256sum $$$$(find $(2) -type f | sort) metal/$(1).patch > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Metal copy of $(1) is out of date"; fi

$(METAL_BUILD)/$(1).done: $(METAL_KEYS)/$(1).key
	rm -rf $(METAL_BUILD)/$(1) $$@
	mkdir -p $(METAL_BUILD)
	cp -r $(METAL_ROOT)/$(2) $(METAL_BUILD)/$(1)
	cd $(METAL_BUILD) && patch -p1 --batch --no-backup-if-mismatch < $(METAL_ROOT)/metal/$(1).patch
	touch $$@
endef
$(eval $(call metal_copy,rtl,build/fast/rtl,$(METAL_ROOT)/build/fast/rtl.done))
$(eval $(call metal_copy,tb,build/eco/tb,$(METAL_ROOT)/build/eco/tb.done))

.PHONY: metal-rtl
metal-rtl: fast-rtl
	$(MAKE) --no-print-directory -f $(METAL_ROOT)/Makefile $(METAL_BUILD)/rtl.done $(METAL_BUILD)/tb.done

# TOP
# The metal top is release 1.3's routed top with the change drawn in its metal layers. Its
# netlist for equivalence is the patched RTL synthesized exactly as release 1.3's top is.
MINKE_FDE_METAL_BUILD = $(METAL_ROOT)/build/minke_fde_metal
TOP_METAL_RESULTS = $(MINKE_FDE_METAL_BUILD)/results/asap7/minke_fde/base
top_metal = $(call top_spares,MINKE_FDE_BUILD=$(MINKE_FDE_METAL_BUILD) MINKE_FDE_DESIGN=$(METAL_ROOT)/metal/design.json $(1))

.PHONY: minke_fde_metal-synth
minke_fde_metal-synth: metal-rtl
	$(call top_metal,$(MINKE_FDE_METAL_BUILD)/synth/minke_fde.v)

# METAL CHANGE
# A session on release 1.3's routed top reconnects spare cells to the change's logic, and
# the changed nets are routed alone on M2 to M4 with every other wire held.
METAL_ECO = $(MINKE_FDE_METAL_BUILD)/eco
METAL_ECO_SCRIPTS = $(METAL_ROOT)/flow/minke_fde_metal
METAL_LIBERTY = $(foreach vt,L R SL,$(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
METAL_SPARE_LIBERTY = $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
    SIMPLE_RVT_SS_nldm_211120.lib.gz,$(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))
METAL_SPARE_CELLS = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
    OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
METAL_BASE = $(TOP_SPARES_RESULTS)
TOP_METAL_FLOW = $(LAYOUT_FLOW) $(TOP_METAL_SETTINGS)
TOP_METAL_SETTINGS = DESIGN_CONFIG=$(TOP_SPARES_CONFIG) WORK_HOME=$(MINKE_FDE_METAL_BUILD) \
    MINKE_FDE_ROOT=$(METAL_ROOT) DONT_USE_CELLS="$(MINKE_FDE_LAYOUT_DONT_USE)" \
    LANE_LEF=$(LANE_SPARES_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_SPARES_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_SPARES_VIEWS)/fde_lane_FF.lib LANE_GDS=$(MINKE_FDE_SPARES_BUILD)/lane_gds/fde_lane.gds

# $(call metal_key,STAGE,FILES)
define metal_key
$(METAL_KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(METAL_KEYS)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Metal stage $(1) is out of date"; fi
endef

# Nets of the routed top that the change reads or rewires, found by name and function.
$(eval $(call metal_key,taps,$(METAL_BASE)/6_final.v $(METAL_BASE)/6_final.def $(METAL_ROOT)/scripts/metal_taps.py))
$(METAL_ECO)/taps.json $(METAL_ECO)/change.v &: $(METAL_KEYS)/taps.key
	mkdir -p $(METAL_ECO)
	python3 $(METAL_ROOT)/scripts/metal_taps.py --netlist $(METAL_BASE)/6_final.v --def $(METAL_BASE)/6_final.def \
	    --liberty $(METAL_LIBERTY) --out $(METAL_ECO)/taps.json --wrapper $(METAL_ECO)/change.v \
	    > $(METAL_ECO)/taps.log || { cat $(METAL_ECO)/taps.log; exit 1; }

# The change's logic between those nets, on spare types.
$(eval $(call metal_key,delta,$(METAL_ECO_SCRIPTS)/delta.v $(METAL_ECO)/change.v $(TOOLS_HOME)/metal.mk))
$(METAL_ECO)/delta.v: $(METAL_KEYS)/delta.key
	mkdir -p $(METAL_ECO)
	$(call spare_synthesis,$(METAL_ECO_SCRIPTS)/delta.v $(METAL_ECO)/change.v,$(METAL_SPARE_LIBERTY),$(METAL_SPARE_CELLS),$@,$(METAL_ECO)/delta.log) \
	    || { tail -20 $(METAL_ECO)/delta.log; exit 1; }

# Each gate and the two registers on the nearest free spare that can take it.
$(eval $(call metal_key,map,$(METAL_ECO)/taps.json $(METAL_ECO)/delta.v $(METAL_BASE)/6_final.def $(METAL_ROOT)/scripts/metal_map.py))
$(METAL_ECO)/edits.json: $(METAL_KEYS)/map.key
	python3 $(METAL_ROOT)/scripts/metal_map.py --netlist $(METAL_BASE)/6_final.v --def $(METAL_BASE)/6_final.def \
	    --taps $(METAL_ECO)/taps.json --delta $(METAL_ECO)/delta.v --out $@ --report $(METAL_ECO)/map.rpt

# The reconnection, with the changed nets' wires removed.
$(eval $(call metal_key,eco,$(METAL_ECO)/edits.json $(METAL_BASE)/6_final.odb $(METAL_ECO_SCRIPTS)/eco.tcl))
$(METAL_ECO)/patched.def $(METAL_ECO)/changed_nets.txt $(METAL_ECO)/used_spares.txt &: $(METAL_KEYS)/eco.key
	METAL_USED_SPARES=$(METAL_ECO)/used_spares.txt METAL_BASE_DB=$(METAL_BASE)/6_final.odb METAL_EDITS=$(METAL_ECO)/edits.tcl \
	METAL_CHANGED_NETS=$(METAL_ECO)/changed_nets.txt METAL_PATCHED_DEF=$(METAL_ECO)/patched.def \
	METAL_PATCHED_NETLIST=$(METAL_ECO)/patched.v METAL_PATCHED_DB=$(METAL_ECO)/patched.odb \
	    $(TOP_METAL_FLOW) run RUN_SCRIPT=$(METAL_ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=metal_eco > /dev/null \
	    || { tail -20 $(MINKE_FDE_METAL_BUILD)/logs/asap7/minke_fde/base/metal_eco.log; exit 1; }
	grep "^metal change:" $(MINKE_FDE_METAL_BUILD)/logs/asap7/minke_fde/base/metal_eco.log | grep -v "new net" | tail -4

.PHONY: minke_fde_metal-eco
minke_fde_metal-eco: metal-rtl
	$(MAKE) --no-print-directory -f $(METAL_ROOT)/Makefile $(METAL_ECO)/patched.def

# ROUTE OF THE CHANGED NETS
include $(METAL_ROOT)/flow/metal_route.mk
METAL_ROUTE = $(MINKE_FDE_METAL_BUILD)/route
$(eval $(call metal_key,route,$(METAL_ECO)/patched.def $(METAL_ECO)/changed_nets.txt $(METAL_ROUTE_SCRIPT) \
    $(METAL_ROOT)/scripts/splice_routes.py $(METAL_WIRING_CHECK)))
$(METAL_ROUTE)/spliced.def: $(METAL_KEYS)/route.key
	$(call metal_route,$(METAL_ECO)/patched.def,$(METAL_ECO)/changed_nets.txt,$(METAL_ROUTE),$(METAL_BASE)/6_final.def)

# FINISH
# Release 1.3's final stages on the spliced top: report, netlist, parasitics and GDS.
$(eval $(call metal_key,6_1_fill,$(METAL_ROUTE)/spliced.def $(METAL_ECO_SCRIPTS)/read_spliced.tcl $(METAL_BASE)/6_final.sdc))
$(TOP_METAL_RESULTS)/6_1_fill.odb: $(METAL_KEYS)/6_1_fill.key
	mkdir -p $(TOP_METAL_RESULTS)
	METAL_SPLICED_DEF=$(METAL_ROUTE)/spliced.def $(TOP_METAL_FLOW) run RUN_SCRIPT=$(METAL_ECO_SCRIPTS)/read_spliced.tcl \
	    RUN_LOG_NAME_STEM=read_spliced > /dev/null || { tail -20 $(MINKE_FDE_METAL_BUILD)/logs/asap7/minke_fde/base/read_spliced.log; exit 1; }
	cp $(METAL_BASE)/6_final.sdc $(TOP_METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_BASE)/6_final.sdc $(TOP_METAL_RESULTS)/6_final.sdc
$(eval $(call metal_key,6_report,$(TOP_METAL_RESULTS)/6_1_fill.odb $(METAL_ROOT)/flow/minke_fde/final_report.tcl))
$(addprefix $(TOP_METAL_RESULTS)/6_final.,odb def v spef) &: $(METAL_KEYS)/6_report.key
	$(TOP_METAL_FLOW) do-6_report
$(eval $(call metal_key,gds,$(TOP_METAL_RESULTS)/6_final.def $(MINKE_FDE_SPARES_BUILD)/lane_gds/fde_lane.gds))
$(TOP_METAL_RESULTS)/6_final.gds: $(METAL_KEYS)/gds.key
	$(TOP_METAL_FLOW) do-gds

.PHONY: minke_fde_metal-final
minke_fde_metal-final: metal-rtl minke_fde_metal-synth minke_fde_spares-final
	$(MAKE) --no-print-directory -f $(METAL_ROOT)/Makefile $(TOP_METAL_RESULTS)/6_final.gds

# MASKS
# The change may draw only on V1 to V3 and M2 to M4. Every other layer of the GDS, cells
# included, must equal release 1.3's, compared as merged geometry where the top differs.
METAL_MASK_ALLOWED = 21 20 25 30 35 40
METAL_MASK_NAMES = 19=M1,20=M2,21=V1,25=V2,30=M3,35=V3,40=M4,45=V4,50=M5,55=V5,60=M6,65=V6,70=M7,75=V7,80=M8,85=V8,90=M9
metal_masks = $(GDS_PYTHON) $(METAL_ROOT)/scripts/mask_compare.py --before $(METAL_BASE)/6_final.gds --after $(1) \
    --allowed $(METAL_MASK_ALLOWED) --names $(METAL_MASK_NAMES)
.PHONY: metal-masks metal-masks-case
metal-masks: $(TOP_METAL_RESULTS)/6_final.gds
	$(call metal_masks,$<) > $(MINKE_FDE_METAL_BUILD)/masks.rpt || { cat $(MINKE_FDE_METAL_BUILD)/masks.rpt; exit 1; }
	cat $(MINKE_FDE_METAL_BUILD)/masks.rpt

# The check must fail on an extra M1 shape and on a V1 via whose M1 enclosure leaves its pin.
METAL_MASK_CASE = $(MINKE_FDE_METAL_BUILD)/masks_case
metal-masks-case: $(TOP_METAL_RESULTS)/6_final.gds
	mkdir -p $(METAL_MASK_CASE)
	$(GDS_PYTHON) $(METAL_ROOT)/tests/cases/mask_bad.py --before $(METAL_BASE)/6_final.gds --after $< \
	    --extra-m1 $(METAL_MASK_CASE)/extra_m1.gds --moved-via $(METAL_MASK_CASE)/moved_via.gds
	! $(call metal_masks,$(METAL_MASK_CASE)/extra_m1.gds) > $(METAL_MASK_CASE)/extra_m1.rpt
	grep "^MASKS FAIL: the top's own shapes on 19/0 differ" $(METAL_MASK_CASE)/extra_m1.rpt
	! $(call metal_masks,$(METAL_MASK_CASE)/moved_via.gds) > $(METAL_MASK_CASE)/moved_via.rpt
	grep "^MASKS FAIL: layer M1 (19/0) differs" $(METAL_MASK_CASE)/moved_via.rpt
	@echo "CASE masks: the check fails on both bad layouts, as it must"

# PICTURE
# The metal top with the spares that the change uses and its nets marked.
MINKE_FDE_METAL_PICTURE ?= $(METAL_ROOT)/runs/minke_fde_metal_routed.png
.PHONY: minke_fde_metal-picture
minke_fde_metal-picture: $(TOP_METAL_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_SPARES=$(METAL_ECO)/used_spares.txt PICTURE_NETS=$(METAL_ECO)/changed_nets.txt \
	PICTURE_FILE=$(MINKE_FDE_METAL_PICTURE) QT_QPA_PLATFORM=offscreen $(PINNED) \
	    $(PICTURE_FLOW) $(TOP_METAL_SETTINGS) run RUN_SCRIPT=$(METAL_ECO_SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture > /dev/null
	grep -h "^Picture:" $(MINKE_FDE_METAL_BUILD)/logs/asap7/minke_fde/base/picture.log

# HELD NETS
# Every net that the change does not list, clock nets included, keeps release 1.3's pins and
# wiring. The check must fail when it is told that no net changed.
metal_held_nets = python3 $(METAL_ROOT)/scripts/held_nets.py --before $(METAL_BASE)/6_final.def \
    --after $(TOP_METAL_RESULTS)/6_final.def --changed $(1)
.PHONY: metal-held-nets metal-held-nets-case
metal-held-nets: $(TOP_METAL_RESULTS)/6_final.def
	$(call metal_held_nets,$(METAL_ECO)/changed_nets.txt) > $(MINKE_FDE_METAL_BUILD)/held_nets.rpt \
	    || { cat $(MINKE_FDE_METAL_BUILD)/held_nets.rpt; exit 1; }
	cat $(MINKE_FDE_METAL_BUILD)/held_nets.rpt
metal-held-nets-case: $(TOP_METAL_RESULTS)/6_final.def
	: > $(MINKE_FDE_METAL_BUILD)/no_changed_nets.txt
	! $(call metal_held_nets,$(MINKE_FDE_METAL_BUILD)/no_changed_nets.txt) > $(MINKE_FDE_METAL_BUILD)/held_nets_case.rpt
	grep -q "^HELD FAIL: NETS .* differs from the base" $(MINKE_FDE_METAL_BUILD)/held_nets_case.rpt
	@echo "CASE held nets: the check fails when no changed net is listed, as it must"

# PATHS OF THE CHANGE
# Flat timing of every path through the used spares, from both levels' whole sign-off runs.
.PHONY: metal-paths metal-paths-case
metal_paths_runs = FLAT_LANE_SIGNOFF=$(METAL_ROOT)/build/signoff/fde_lane_spares \
    FLAT_TOP_SIGNOFF=$(METAL_ROOT)/build/signoff/minke_fde_metal FLAT_GRADE=fast METAL_USED_SPARES=$(METAL_ECO)/used_spares.txt
metal-paths:
	cd $(METAL_ROOT) && $(metal_paths_runs) METAL_PATHS_FOLDER=$(MINKE_FDE_METAL_BUILD)/paths \
	    $(call timing_session,scripts/metal_paths.tcl) > $(MINKE_FDE_METAL_BUILD)/paths.rpt \
	    || { cat $(MINKE_FDE_METAL_BUILD)/paths.rpt; exit 1; }
	grep "worst" $(MINKE_FDE_METAL_BUILD)/paths.rpt

# The check must fail when the core clock loses 300 ps more to uncertainty.
metal-paths-case:
	cd $(METAL_ROOT) && ! $(metal_paths_runs) METAL_PATHS_FOLDER=$(MINKE_FDE_METAL_BUILD)/paths_case \
	    FLAT_EXTRA_SDC=$(METAL_ROOT)/tests/cases/flat_timing_tight.sdc \
	    $(call timing_session,scripts/metal_paths.tcl) > $(MINKE_FDE_METAL_BUILD)/paths_case.rpt
	grep -q "^PATHS func SS worst -.* FAIL" $(MINKE_FDE_METAL_BUILD)/paths_case.rpt
	@echo "CASE paths: the check fails with 300 ps more uncertainty on clk, as it must"
