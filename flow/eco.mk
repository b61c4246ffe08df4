ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef LANE_FLOW
include $(ECO_ROOT)/flow/fde_lane.mk
endif
ifndef TOP_FLOW
include $(ECO_ROOT)/flow/minke_fde.mk
endif
ifndef SYNTHESIS_LIKE
include $(ECO_ROOT)/tools/eco.mk
endif

# LANE ECO SOURCES
# The ECO'd RTL is a patched copy of rtl/ under build/eco, which eco-rtl makes.
FDE_LANE_ECO_DESIGN ?= $(ECO_ROOT)/eco/fde_lane.json
FDE_LANE_ECO_FILES ?= $(addprefix $(ECO_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FDE_LANE_ECO_DESIGN)'))['files']))" 2>/dev/null))
FDE_LANE_ECO_COPY ?= $(ECO_ROOT)/build/eco/rtl.done

# FROZEN LANE
# The routed lane as the frozen flow leaves it. The ECO only reads it.
LANE_FROZEN ?= $(LANE_RESULTS)

# LANE ECO BUILD
FDE_LANE_ECO_BUILD ?= $(ECO_ROOT)/build/fde_lane_eco
LANE_ECO_RESULTS = $(FDE_LANE_ECO_BUILD)/results/asap7/fde_lane/base
LANE_ECO_KEYS = $(FDE_LANE_ECO_BUILD)/keys
LANE_ECO_SCRIPTS = $(ECO_ROOT)/flow/fde_lane_eco
LANE_ECO_VIEWS = $(FDE_LANE_ECO_BUILD)/views
LANE_ECO_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(FDE_LANE_ECO_BUILD) \
    FDE_LANE_ROOT=$(ECO_ROOT) DONT_USE_CELLS="$(FDE_LANE_LAYOUT_DONT_USE)" CTS_ARGS="$(LANE_CTS_ARGS)"

# STAGE KEYS
# As in the lane's flow, a stage reruns only when the content of what it reads changes.
# $(call lane_eco_key,STAGE,FILES,SECTIONS,TEXT)
define lane_eco_key
$(LANE_ECO_KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(LANE_ECO_KEYS)
	@{ cat $(2) | sha256sum; \
	   $(foreach section,DESIGN LIBRARIES ROUTING $(3),awk '/^# $(subst _, ,$(section))$$$$/,/^$$$$/' $(LANE_CONFIG);) \
	   $(if $(4),echo '$(4)';) \
	   echo '$(FDE_LANE_LAYOUT_DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ECO stage $(1) is out of date"; fi
endef

# FROZEN SYNTHESIS, ONCE MORE
# The frozen lane's RTL, script and settings run again to write the choices of its
# operators. Its netlist must equal the frozen lane's, or the choices would describe
# another build, so the choices are removed when it differs.
LANE_ECO_FROZEN_SYNTH = $(FDE_LANE_ECO_BUILD)/frozen_synth
$(eval $(call lane_eco_key,frozen_synth,$(FDE_LANE_FILES) $(FDE_LANE_SDC) $(FDE_LANE_BUILD)/synth/fde_lane.v $(SYNTH_ECO_SCRIPT_FILES),,$(FDE_LANE_SYNTH_DONT_USE) $(FDE_LANE_PARAMETERS)))
$(LANE_ECO_FROZEN_SYNTH)/choices.txt: $(LANE_ECO_KEYS)/frozen_synth.key
	rm -rf $(LANE_ECO_FROZEN_SYNTH)
	mkdir -p $(FDE_LANE_ECO_BUILD)
	SYNTH_TOP=fde_lane SYNTH_FILES="$(FDE_LANE_FILES)" SYNTH_PARAMETERS="$(FDE_LANE_PARAMETERS)" \
	SYNTH_LIBS="$(LANE_LIBS)" SYNTH_LEFS="$(LANE_LEFS)" SYNTH_SDC=$(FDE_LANE_SDC) \
	SYNTH_DONT_USE="$(FDE_LANE_SYNTH_DONT_USE)" SYNTH_OUT=$(LANE_ECO_FROZEN_SYNTH) \
	SYNTH_THREADS=$(TOOL_THREADS) FLOW_SCAN_EN_FREE=1 \
	$(SYNTHESIS_CHOICES) > $(FDE_LANE_ECO_BUILD)/frozen_synth.log 2>&1 || { tail -20 $(FDE_LANE_ECO_BUILD)/frozen_synth.log; exit 1; }
	$(call synthesis_summary,$(FDE_LANE_ECO_BUILD)/frozen_synth.log)
	@if cmp -s $(LANE_ECO_FROZEN_SYNTH)/fde_lane.v $(FDE_LANE_BUILD)/synth/fde_lane.v; then \
	    echo "frozen synthesis once more: the netlist equals the frozen lane's"; \
	else \
	    echo "FAIL frozen synthesis once more: the netlist differs from $(FDE_LANE_BUILD)/synth/fde_lane.v"; \
	    rm -f $@; exit 1; \
	fi
	@test -s $@ || { echo "FAIL frozen synthesis once more: no choices in $@"; exit 1; }

# SYNTHESIS OF THE ECO'D LANE
# The same script and settings as the frozen lane's synthesis, on the patched copy, with
# every operator built as the frozen run built it, so that the unchanged ones keep their
# structure and the equivalence check can pair their registers.
$(eval $(call lane_eco_key,synth,$(FDE_LANE_ECO_COPY) $(FDE_LANE_ECO_FILES) $(FDE_LANE_SDC) $(LANE_ECO_FROZEN_SYNTH)/choices.txt $(SYNTH_ECO_SCRIPT_FILES),,$(FDE_LANE_SYNTH_DONT_USE)))
$(FDE_LANE_ECO_BUILD)/synth/fde_lane.v: $(LANE_ECO_KEYS)/synth.key
	rm -rf $(FDE_LANE_ECO_BUILD)/synth
	mkdir -p $(FDE_LANE_ECO_BUILD)
	SYNTH_TOP=fde_lane SYNTH_FILES="$(FDE_LANE_ECO_FILES)" SYNTH_PARAMETERS="$(FDE_LANE_PARAMETERS)" \
	SYNTH_LIBS="$(LANE_LIBS)" SYNTH_LEFS="$(LANE_LEFS)" SYNTH_SDC=$(FDE_LANE_SDC) \
	SYNTH_DONT_USE="$(FDE_LANE_SYNTH_DONT_USE)" SYNTH_OUT=$(FDE_LANE_ECO_BUILD)/synth \
	SYNTH_THREADS=$(TOOL_THREADS) FLOW_SCAN_EN_FREE=1 SYNTH_LIKE=$(LANE_ECO_FROZEN_SYNTH)/choices.txt \
	$(SYNTHESIS_LIKE) > $(FDE_LANE_ECO_BUILD)/synth.log 2>&1 || { tail -20 $(FDE_LANE_ECO_BUILD)/synth.log; exit 1; }
	$(call synthesis_summary,$(FDE_LANE_ECO_BUILD)/synth.log)

# PATCHED SYNTHESIS NETLIST
# The frozen lane's synthesized netlist with the changed registers' logic from the ECO'd
# synthesis, brought in as in the routed lane. The routed lane keeps the frozen structure
# of every operator that the ECO leaves alone, and the ECO'd synthesis need not, so
# sign-off compares the layout with this netlist.
LANE_ECO_SYNTH_PATCHED = $(FDE_LANE_ECO_BUILD)/synth_patched
$(eval $(call lane_eco_key,synth_patched,$(FDE_LANE_BUILD)/synth/fde_lane.v $(FDE_LANE_ECO_BUILD)/synth/fde_lane.v \
    $(LANE_ECO_SCRIPTS)/synth_patch.tcl $(LANE_ECO_SCRIPTS)/netlist_patch.tcl))
$(LANE_ECO_SYNTH_PATCHED)/fde_lane.v $(LANE_ECO_SYNTH_PATCHED)/fde_lane.odb &: $(LANE_ECO_KEYS)/synth_patched.key
	rm -rf $(LANE_ECO_SYNTH_PATCHED)
	mkdir -p $(LANE_ECO_SYNTH_PATCHED)
	ECO_FROZEN_NETLIST=$(FDE_LANE_BUILD)/synth/fde_lane.v ECO_NETLIST=$(FDE_LANE_ECO_BUILD)/synth/fde_lane.v \
	ECO_PATCHED_NETLIST=$(LANE_ECO_SYNTH_PATCHED)/fde_lane.v ECO_PATCHED_DB=$(LANE_ECO_SYNTH_PATCHED)/fde_lane.odb \
	ECO_SCRIPTS=$(LANE_ECO_SCRIPTS) ECO_FREE_PORTS='scan_out*' ECO_INVERTER=INVx2_ASAP7_75t_R \
	    $(LANE_ECO_FLOW) run RUN_SCRIPT=$(LANE_ECO_SCRIPTS)/synth_patch.tcl RUN_LOG_NAME_STEM=synth_patch > /dev/null \
	    || { tail -20 $(FDE_LANE_ECO_BUILD)/logs/asap7/fde_lane/base/synth_patch.log; exit 1; }
	grep -h "^ECO synthesis netlist:" $(FDE_LANE_ECO_BUILD)/logs/asap7/fde_lane/base/synth_patch.log

# EQUIVALENCE OF THE PATCHED SYNTHESIS NETLIST
# Against the ECO'd RTL, with scan held off as for the frozen lane's netlist, and with
# the ECO'd synthesis' stages as hints.
LANE_ECO_EQ_FOLDER ?= $(FDE_LANE_ECO_BUILD)/equivalence
LANE_ECO_EQ_EDITS ?=
.PHONY: fde_lane-eco-equivalence fde_lane-eco-equivalence-case
fde_lane-eco-equivalence: $(LANE_ECO_SYNTH_PATCHED)/fde_lane.odb
	rm -rf $(LANE_ECO_EQ_FOLDER)
	mkdir -p $(LANE_ECO_EQ_FOLDER)/in
	$(call reference,fde_lane,$(LANE_LIBS),$(LANE_ECO_EQ_FOLDER)/in/reference.v,$(FDE_LANE_PARAMETERS),$(FDE_LANE_ECO_FILES),scan_out) \
	    > $(LANE_ECO_EQ_FOLDER)/reference.log 2>&1 || { tail -20 $(LANE_ECO_EQ_FOLDER)/reference.log; exit 1; }
	NETLIST_DB=$< NETLIST_FILE=$(LANE_ECO_EQ_FOLDER)/in/netlist.v NETLIST_EDITS="$(LANE_ECO_EQ_EDITS)" \
	    $(LANE_ECO_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/netlist.tcl RUN_LOG_NAME_STEM=netlist > $(LANE_ECO_EQ_FOLDER)/netlist.log
	cp -r $(FDE_LANE_ECO_BUILD)/synth/stages $(LANE_ECO_EQ_FOLDER)/in/stages
	$(foreach lib,$(LANE_LIBS),$(if $(filter %.gz,$(lib)),zcat $(lib) > $(LANE_ECO_EQ_FOLDER)/in/$(notdir $(lib:.gz=)),cp $(lib) $(LANE_ECO_EQ_FOLDER)/in/);)
	$(call equivalence_job,$(LANE_ECO_EQ_FOLDER),fde_lane,$(LANE_LIBS:.gz=),clk,scan_en: 0,rst_n: 0,16,1800)
	cd "$$(realpath $(LANE_ECO_EQ_FOLDER))" && $(EQUIVALENCE)

# The check must find the gate that the frozen lane's bad input changes.
fde_lane-eco-equivalence-case: $(LANE_ECO_SYNTH_PATCHED)/fde_lane.odb
	if $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile fde_lane-eco-equivalence \
	    LANE_ECO_EQ_FOLDER=$(FDE_LANE_ECO_BUILD)/equivalence_case LANE_ECO_EQ_EDITS=$(LANE_CASES)/fde_lane_netlist_fault.tcl; then \
	    echo "CASE netlist_fault: the equivalence check passed a bad ECO netlist"; exit 1; fi
	$(call equivalence_refuted,$(FDE_LANE_ECO_BUILD)/equivalence_case)
	@echo "CASE netlist_fault: the ECO netlist's equivalence check failed as expected"

# PATCH, PLACEMENT AND ROUTING
# One session on the frozen routed lane: the changed registers' logic is brought in,
# placed with every unchanged cell locked, routed incrementally, repaired where it
# misses and filled. The scan enable stays free, as in the frozen flow's repair. The
# frozen lane's constraints come along unchanged.
LANE_ECO_REPORT = $(FDE_LANE_ECO_BUILD)/eco.rpt
$(eval $(call lane_eco_key,eco,$(LANE_FROZEN)/6_final.odb $(LANE_FROZEN)/6_final.sdc $(FDE_LANE_ECO_BUILD)/synth/fde_lane.v \
    $(LANE_ECO_SCRIPTS)/eco.tcl $(LANE_ECO_SCRIPTS)/netlist_patch.tcl $(FDE_LANE_SDC),REPAIR FINISH))
$(LANE_ECO_RESULTS)/6_1_fill.odb $(LANE_ECO_REPORT) &: $(LANE_ECO_KEYS)/eco.key
	mkdir -p $(LANE_ECO_RESULTS)
	ECO_FROZEN_DB=$(LANE_FROZEN)/6_final.odb ECO_NETLIST=$(FDE_LANE_ECO_BUILD)/synth/fde_lane.v \
	ECO_SDC=$(FDE_LANE_SDC) ECO_SCRIPTS=$(LANE_ECO_SCRIPTS) ECO_REPORT=$(LANE_ECO_REPORT) \
	ECO_FREE_PORTS='scan_out*' ECO_INVERTER=INVx2_ASAP7_75t_R FLOW_SCAN_EN_FREE=1 \
	    $(LANE_ECO_FLOW) run RUN_SCRIPT=$(LANE_ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null \
	    || { tail -20 $(FDE_LANE_ECO_BUILD)/logs/asap7/fde_lane/base/eco.log; exit 1; }
	cp $(LANE_FROZEN)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	cp $(LANE_FROZEN)/6_final.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	cat $(LANE_ECO_REPORT)
$(LANE_ECO_RESULTS)/6_1_fill.sdc: $(LANE_ECO_RESULTS)/6_1_fill.odb ;

# FINISH
# The stock final report and GDS, as for the frozen lane.
$(eval $(call lane_eco_key,6_report,$(LANE_ECO_RESULTS)/6_1_fill.odb $(LANE_ECO_RESULTS)/6_1_fill.sdc,FINISH))
$(addprefix $(LANE_ECO_RESULTS)/6_final.,odb def v spef) &: $(LANE_ECO_KEYS)/6_report.key
	$(LANE_ECO_FLOW) do-6_report
$(eval $(call lane_eco_key,gds,$(LANE_ECO_RESULTS)/6_final.def,FINISH))
$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_KEYS)/gds.key
	$(LANE_ECO_FLOW) do-gds

# VIEWS
# One session a corner, from the ECO'd lane and its extracted parasitics.
# $(call lane_eco_view,CORNER,NAME)
lane_eco_view = VIEW_DB=$(LANE_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_ECO_RESULTS)/6_final.spef VIEW_SDC=$(FDE_LANE_SDC) \
    VIEW_FOLDER=$(LANE_ECO_VIEWS) VIEW_CORNER=$(1) VIEW_NAME=$(2) env -u FLOW_SCAN_EN_FREE \
    $(LANE_ECO_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=view_$(2) > /dev/null
$(addprefix $(LANE_ECO_VIEWS)/,fde_lane.lef fde_lane_SS.lib fde_lane_TT.lib fde_lane_FF.lib) &: \
    $(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.spef $(LANE_SCRIPTS)/views.tcl $(FDE_LANE_SDC)
	mkdir -p $(LANE_ECO_VIEWS)
	$(call lane_eco_view,slow,SS)
	$(call lane_eco_view,typ,TT)
	$(call lane_eco_view,fast,FF)
	grep -h "mean register clock arrival" $(FDE_LANE_ECO_BUILD)/logs/asap7/fde_lane/base/view_*.log

# PICTURE
# The ECO'd lane with the cells that the ECO added or resized marked, against the frozen
# lane's DEF.
FDE_LANE_ECO_PICTURE ?= $(ECO_ROOT)/runs/fde_lane_eco.png
.PHONY: fde_lane-eco-picture
fde_lane-eco-picture: $(LANE_ECO_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_FROZEN_DEF=$(LANE_FROZEN)/6_final.def PICTURE_FILE=$(FDE_LANE_ECO_PICTURE) \
	QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE_FLOW) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(FDE_LANE_ECO_BUILD) \
	    FDE_LANE_ROOT=$(ECO_ROOT) run RUN_SCRIPT=$(LANE_ECO_SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture > /dev/null
	grep -h "^Picture:" $(FDE_LANE_ECO_BUILD)/logs/asap7/fde_lane/base/picture.log

# TIMING REPORT
# Both modes as signed off, with the ECO'd lane's extracted parasitics.
# $(call lane_eco_report,SDC,REPORT)
lane_eco_report = REPORT_DB=$(LANE_ECO_RESULTS)/6_final.odb REPORT_SDC="$(1)" REPORT_FILE=$(2) REPORT_CLOCKED=1 \
    REPORT_PARASITICS=$(LANE_ECO_RESULTS)/6_final.spef env -u FLOW_SCAN_EN_FREE \
    $(LANE_ECO_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report > /dev/null
.PHONY: fde_lane-eco fde_lane-eco-report
fde_lane-eco: $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_VIEWS)/fde_lane.lef $(LANE_ECO_SYNTH_PATCHED)/fde_lane.v
	cat $(LANE_ECO_REPORT)
fde_lane-eco-report: $(LANE_ECO_RESULTS)/6_final.spef
	$(call lane_eco_report,$(FDE_LANE_SDC),$(FDE_LANE_ECO_BUILD)/final_func.rpt)
	$(call lane_eco_report,$(FDE_LANE_SHIFT_SDC),$(FDE_LANE_ECO_BUILD)/final_shift.rpt)
	head -3 $(FDE_LANE_ECO_BUILD)/final_func.rpt $(FDE_LANE_ECO_BUILD)/final_shift.rpt

# TOP ECO
# The top's routed database stays as the frozen flow left it. Only the lane's views
# change under it, and its GDS is merged again with the ECO'd lane's.
MINKE_FDE_ECO_BUILD ?= $(ECO_ROOT)/build/minke_fde_eco
TOP_FROZEN ?= $(TOP_RESULTS)
TOP_ECO_RESULTS = $(MINKE_FDE_ECO_BUILD)/results/asap7/minke_fde/base
TOP_ECO_KEYS = $(MINKE_FDE_ECO_BUILD)/keys
TOP_ECO_LANE_GDS = $(MINKE_FDE_ECO_BUILD)/lane_gds/fde_lane.gds
TOP_ECO_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(MINKE_FDE_ECO_BUILD) \
    MINKE_FDE_ROOT=$(ECO_ROOT) DONT_USE_CELLS="$(MINKE_FDE_LAYOUT_DONT_USE)" \
    LANE_LEF=$(LANE_ECO_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_ECO_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_ECO_VIEWS)/fde_lane_FF.lib LANE_GDS=$(TOP_ECO_LANE_GDS) CTS_ARGS="$(TOP_CTS_ARGS)"

# $(call top_eco_key,STAGE,FILES,SECTIONS)
define top_eco_key
$(TOP_ECO_KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(TOP_ECO_KEYS)
	@{ cat $(2) | sha256sum; \
	   $(foreach section,DESIGN LIBRARIES ROUTING $(3),awk '/^# $(subst _, ,$(section))$$$$/,/^$$$$/' $(TOP_CONFIG);) \
	   echo '$(MINKE_FDE_LAYOUT_DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Top ECO stage $(1) is out of date"; fi
endef

# FROZEN TOP
TOP_ECO_FILES = $(addprefix $(TOP_ECO_RESULTS)/6_final.,odb def v spef sdc)
$(eval $(call top_eco_key,copy,$(addprefix $(TOP_FROZEN)/6_final.,odb def v spef sdc)))
$(TOP_ECO_FILES) &: $(TOP_ECO_KEYS)/copy.key
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(addprefix $(TOP_FROZEN)/6_final.,odb def v spef sdc) $(TOP_ECO_RESULTS)/

# GDS
# The ECO'd lane's GDS, with its via cells renamed after the lane as for the frozen top.
$(TOP_ECO_LANE_GDS): $(LANE_ECO_RESULTS)/6_final.gds $(ECO_ROOT)/scripts/lane_gds.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) $(ECO_ROOT)/scripts/lane_gds.py $< $@
$(eval $(call top_eco_key,gds,$(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_LANE_GDS) $(LANE_ECO_VIEWS)/fde_lane.lef,FINISH))
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_KEYS)/gds.key
	mkdir -p $(MINKE_FDE_ECO_BUILD)/logs/asap7/minke_fde/base
	$(TOP_ECO_FLOW) do-gds

# TIMING REPORT
# The unchanged top on the ECO'd lane's views, both modes with the top's own parasitics.
# A miss here would call for a repair of the top.
# $(call top_eco_report,SDC,NAME)
top_eco_report = REPORT_DB=$(TOP_ECO_RESULTS)/6_final.odb REPORT_SDC="$(1)" REPORT_FILE=$(MINKE_FDE_ECO_BUILD)/$(2).rpt \
    REPORT_CONGESTION=$(MINKE_FDE_ECO_BUILD)/$(2)_congestion.rpt REPORT_CLOCKED=1 \
    REPORT_PARASITICS=$(TOP_ECO_RESULTS)/6_final.spef env -u FLOW_SCAN_EN_FREE \
    $(TOP_ECO_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report_$(2) > /dev/null

.PHONY: minke_fde-eco minke_fde-eco-report
minke_fde-eco: $(TOP_ECO_RESULTS)/6_final.gds
minke_fde-eco-report: $(TOP_ECO_FILES) $(LANE_ECO_VIEWS)/fde_lane.lef
	$(call top_eco_report,$(MINKE_FDE_SDC),final_func)
	$(call top_eco_report,$(MINKE_FDE_SHIFT_SDC),final_shift)
	head -14 $(MINKE_FDE_ECO_BUILD)/final_func.rpt
	head -3 $(MINKE_FDE_ECO_BUILD)/final_shift.rpt

# TOP LAYOUT CHECK
# Sign-off's frozen check cannot compare a layout with an equal copy of itself, and the
# top's ECO leaves the top's DEF and netlist exactly as frozen. This check holds them to
# the frozen top's, byte for byte.
# $(call top_eco_same,FROZEN FOLDER,ECO FOLDER)
top_eco_same = failed=""; for kind in def v; do \
      if cmp -s $(1)/6_final.$$kind $(2)/6_final.$$kind; then echo "pass top:$$kind equals the frozen top's"; \
      else echo "FAIL top:$$kind differs from the frozen top's, or is missing"; failed=1; fi; \
    done; [ -z "$$failed" ]
.PHONY: minke_fde-eco-check minke_fde-eco-check-case
minke_fde-eco-check: $(TOP_ECO_FILES)
	@$(call top_eco_same,$(TOP_FROZEN),$(TOP_ECO_RESULTS))

# The check must fail when a lane of the ECO'd top has moved.
TOP_ECO_CASE = $(MINKE_FDE_ECO_BUILD)/case
minke_fde-eco-check-case: $(TOP_ECO_FILES)
	rm -rf $(TOP_ECO_CASE)
	mkdir -p $(TOP_ECO_CASE)
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_CASE)/
	sed -f $(ECO_ROOT)/tests/cases/minke_fde_eco_lane_moved.sed $(TOP_ECO_RESULTS)/6_final.def > $(TOP_ECO_CASE)/6_final.def
	! { $(call top_eco_same,$(TOP_FROZEN),$(TOP_ECO_CASE)); } > $(TOP_ECO_CASE)/check.log
	grep -q "^FAIL top:def" $(TOP_ECO_CASE)/check.log
	grep -q "^pass top:v" $(TOP_ECO_CASE)/check.log
	@echo "CASE lane_moved: the top's ECO check fails, as it must"

# SIGN-OFF OF THE ECO
# Each level's whole run on its ECO build. The top's levels check reads the lane's.
.PHONY: signoff-fde_lane_eco signoff-minke_fde_eco
signoff-fde_lane_eco: fde_lane-eco
	cd $(ECO_ROOT) && $(SIGNOFF) run signoff/fde_lane_eco.toml --out $(ECO_ROOT)/build/signoff/fde_lane_eco
signoff-minke_fde_eco: minke_fde-eco minke_fde-eco-check
	cd $(ECO_ROOT) && $(SIGNOFF) run signoff/minke_fde_eco.toml --out $(ECO_ROOT)/build/signoff/minke_fde_eco

# OWN CHECKS OF THE ECO'D LEVELS
# The frozen levels' own checks, on the ECO's databases and on the whole sign-off runs of
# both ECO'd levels, whose folders ECO_LANE_SIGNOFF and ECO_TOP_SIGNOFF name.
ECO_LANE_SIGNOFF ?= $(ECO_ROOT)/build/signoff/fde_lane_eco
ECO_TOP_SIGNOFF ?= $(ECO_ROOT)/build/signoff/minke_fde_eco
eco_signoff_runs = FLAT_LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) FLAT_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)

# FLAT TIMING AND CLOCK SKEW
.PHONY: flat-timing-eco clock-skew-eco flat-timing-eco-case
flat-timing-eco:
	cd $(ECO_ROOT) && $(eco_signoff_runs) FLAT_LOG_FOLDER=$(MINKE_FDE_ECO_BUILD)/flat \
	    $(call timing_session,scripts/flat_timing.tcl)
clock-skew-eco:
	cd $(ECO_ROOT) && $(eco_signoff_runs) CLOCK_SKEW_LOG_FOLDER=$(MINKE_FDE_ECO_BUILD)/clock_skew \
	    $(call timing_session,scripts/clock_skew.tcl)

# Both checks must fail, and name the lane's run, when that run holds no netlist, so that
# neither can pass on the frozen runs in its place.
ECO_FLAT_CASE = $(MINKE_FDE_ECO_BUILD)/flat_case
flat-timing-eco-case:
	rm -rf $(ECO_FLAT_CASE)
	mkdir -p $(ECO_FLAT_CASE)/lane_signoff
	! $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile flat-timing-eco clock-skew-eco -k \
	    ECO_LANE_SIGNOFF=$(ECO_FLAT_CASE)/lane_signoff MINKE_FDE_ECO_BUILD=$(ECO_FLAT_CASE) > $(ECO_FLAT_CASE)/case.log 2>&1
	grep -q "^FLAT TIMING FAIL" $(ECO_FLAT_CASE)/case.log
	grep -q "^CLOCK SKEW FAIL" $(ECO_FLAT_CASE)/case.log
	[ "$$(grep -l 'no netlist $(ECO_FLAT_CASE)/lane_signoff/layout/final.v' $(ECO_FLAT_CASE)/flat/*.log $(ECO_FLAT_CASE)/clock_skew/*.log | wc -l)" -eq 6 ]
	@echo "CASE missing lane run: flat timing and clock skew of the ECO fail, as they must"

# SCAN SHIFT
# The frozen levels' shift simulation in a folder of its own, on the ECO'd lane and on the
# ECO'd top, whose lanes are the ECO'd lane.
SCAN_ECO_BUILD = $(ECO_ROOT)/build/scan_eco
scan_eco = $(MAKE) --no-print-directory -f $(ECO_ROOT)/Makefile $(1) SCAN_BUILD=$(SCAN_ECO_BUILD) \
    SCAN_LANE_DB=$(LANE_ECO_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb \
    LANE_LEF=$(LANE_ECO_VIEWS)/fde_lane.lef LANE_LIB_SLOW=$(LANE_ECO_VIEWS)/fde_lane_SS.lib \
    LANE_LIB_FAST=$(LANE_ECO_VIEWS)/fde_lane_FF.lib
.PHONY: scan-shift-lane-eco scan-shift-top-eco
scan-shift-lane-eco: $(LANE_ECO_RESULTS)/6_final.odb
	$(call scan_eco,scan-shift-lane)
scan-shift-top-eco: $(LANE_ECO_RESULTS)/6_final.odb $(TOP_ECO_FILES) $(LANE_ECO_VIEWS)/fde_lane.lef
	$(call scan_eco,scan-shift-top)

# FOUR-STATE RESET CHECK
# The frozen design's check on the patched copy, which must hold the same files.
XPROP_ECO_BUILD = $(ECO_ROOT)/build/xprop_eco
.PHONY: xprop-eco
xprop-eco: eco-rtl
	@test "$(sort $(ECO_RTL_FILES))" = "$(sort $(addprefix build/eco/,$(RTL_FILES)))" \
	    || { echo "FAIL xprop-eco: eco/design.json lists other RTL files than the frozen design"; exit 1; }
	mkdir -p $(XPROP_ECO_BUILD)
	$(call xprop_files,$(ECO_BUILD),$(XPROP_ECO_BUILD)/files.f)
	$(call simulate,$(XPROP_ECO_BUILD)/files.f,minke_fde_xprop_tb,,$(XPROP_ECO_BUILD)/xprop.log) \
	    || { tail -20 $(XPROP_ECO_BUILD)/xprop.log; exit 1; }
	grep -q '^XPROP PASS' $(XPROP_ECO_BUILD)/xprop.log
	@echo "xprop-eco: no control output of the ECO'd RTL is unknown after reset"

# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT MEASURE
.PHONY: targets-eco
targets-eco:
	python3 $(ECO_ROOT)/scripts/check_targets.py \
	    --level fde_lane=$(LANE_ECO_RESULTS)/6_final.def,$(ECO_LANE_SIGNOFF)/report.json \
	    --level minke_fde=$(TOP_ECO_RESULTS)/6_final.def,$(ECO_TOP_SIGNOFF)/report.json
