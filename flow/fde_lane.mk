FDE_LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_HOME
include $(FDE_LANE_ROOT)/tools/tools.mk
endif

# SOURCES
FDE_LANE_DESIGN ?= $(FDE_LANE_ROOT)/designs/fde_lane.json
FDE_LANE_FILES ?= $(addprefix $(FDE_LANE_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FDE_LANE_DESIGN)'))['files']))"))
FDE_LANE_PARAMETERS ?=
FDE_LANE_SYNTH_MORE_EFFORT ?= 0
FDE_LANE_SDC ?= $(FDE_LANE_ROOT)/constraints/fde_lane_func.sdc
FDE_LANE_SYNTH_SDC ?= $(FDE_LANE_SDC)
FDE_LANE_SHIFT_SDC = $(FDE_LANE_ROOT)/constraints/fde_lane_shift.sdc

# BUILD FOLDERS
FDE_LANE_BUILD ?= $(FDE_LANE_ROOT)/build/fde_lane
LANE_RESULTS = $(FDE_LANE_BUILD)/results/asap7/fde_lane/base
LANE_KEYS = $(FDE_LANE_BUILD)/keys
LANE_CONFIG = $(FDE_LANE_ROOT)/flow/fde_lane/config.mk
LANE_SETTINGS ?= $(LANE_CONFIG)
LANE_FLOORPLAN_HOOKS ?=
LANE_RESIZE_HOOKS ?=
LANE_CTS_HOOKS ?=
LANE_GRT_HOOKS ?=
LANE_SCRIPTS = $(FDE_LANE_ROOT)/flow/fde_lane

# LIBRARIES
# Slow corner for synthesis. Standard cells come first, the SRAM last.
LANE_PLATFORM = $(FLOW_HOME)/platforms/asap7
LANE_VT = L R
LANE_LIBS = $(foreach vt,$(LANE_VT),\
    $(LANE_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LANE_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(LANE_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LANE_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(LANE_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
    $(LANE_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
LANE_LEFS = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(LANE_VT),$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LANE_PLATFORM)/lef/fakeram7_256x32.lef
# The flavours that layout may place, which the checks of a placed lane read.
LANE_LAYOUT_VT ?= $(LANE_VT)
LANE_CHECK_LEFS = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(LANE_LAYOUT_VT),$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LANE_PLATFORM)/lef/fakeram7_256x32.lef

# Flops are plain DFFHQN for the scan swap, so the Q flop, negative-edge, set-reset and
# latch cells are barred, with the platform's weak and tiny cells. Clock gates come only
# from the RTL. Layout may size the scan flops.
LANE_BARRED = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
FDE_LANE_SYNTH_DONT_USE = $(LANE_BARRED) SDF*
FDE_LANE_LAYOUT_DONT_USE = $(LANE_BARRED) DFFHQN*

# The clock tree is held to 30 ps of skew, which keeps the port registers well inside
# sign-off's window around the mean arrival.
LANE_CLOCK_MAX_SKEW = 30
LANE_CTS_ARGS = $(call clock_tree_args,$(LANE_CLOCK_MAX_SKEW))

LANE_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(FDE_LANE_BUILD) \
    FDE_LANE_ROOT=$(FDE_LANE_ROOT) DONT_USE_CELLS="$(FDE_LANE_LAYOUT_DONT_USE)" CTS_ARGS="$(LANE_CTS_ARGS)"

# STAGE KEYS
# A stage reruns only when the content of its inputs changes: its key is a digest of the
# files it reads and of its sections of the settings, and is rewritten only when it
# differs. An underscore in a section's name stands for a space, and TEXT is a setting
# from outside the settings file.
# $(call lane_key,STAGE,FILES,SECTIONS,TEXT)
define lane_key
$(LANE_KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(LANE_KEYS)
	@{ cat $(2) | sha256sum; \
	   $(foreach section,DESIGN LIBRARIES ROUTING $(3),awk '/^# $(subst _, ,$(section))$$$$/,/^$$$$/' $(LANE_SETTINGS);) \
	   $(if $(4),echo '$(4)';) \
	   echo '$(FDE_LANE_LAYOUT_DONT_USE) $(FDE_LANE_PARAMETERS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stage $(1) is out of date"; fi
endef
.PHONY: FORCE
FORCE:

# SYNTHESIS
$(eval $(call lane_key,synth,$(FDE_LANE_FILES) $(FDE_LANE_SYNTH_SDC) $(SYNTH_SCRIPT_FILES),,more effort $(FDE_LANE_SYNTH_MORE_EFFORT)))
$(FDE_LANE_BUILD)/synth/fde_lane.v: $(LANE_KEYS)/synth.key
	rm -rf $(FDE_LANE_BUILD)/synth
	SYNTH_TOP=fde_lane SYNTH_FILES="$(FDE_LANE_FILES)" SYNTH_PARAMETERS="$(FDE_LANE_PARAMETERS)" \
	SYNTH_LIBS="$(LANE_LIBS)" SYNTH_LEFS="$(LANE_LEFS)" SYNTH_SDC=$(FDE_LANE_SYNTH_SDC) \
	SYNTH_DONT_USE="$(FDE_LANE_SYNTH_DONT_USE)" SYNTH_OUT=$(FDE_LANE_BUILD)/synth \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_MORE_EFFORT=$(FDE_LANE_SYNTH_MORE_EFFORT) FLOW_SCAN_EN_FREE=1 \
	$(SYNTHESIS) > $(FDE_LANE_BUILD)/synth.log 2>&1 || { tail -20 $(FDE_LANE_BUILD)/synth.log; exit 1; }
	$(call synthesis_summary,$(FDE_LANE_BUILD)/synth.log)

# The layout flow takes the netlist as SYNTH_NETLIST_FILES and synthesizes nothing.
$(LANE_RESULTS)/1_synth.odb: $(FDE_LANE_BUILD)/synth/fde_lane.v
	FLOW_SCAN_EN_FREE=1 $(LANE_FLOW) do-yosys do-1_synth

# FLOORPLAN
# $(call lane_stage,STAGE,PREVIOUS,CONSTRAINTS,SCRIPTS,SECTIONS,COPIES,TEXT)
define lane_stage
$(eval $(call lane_key,$(1),$(LANE_RESULTS)/$(2) $(LANE_RESULTS)/$(3) $(4),$(5),$(7)))
$(LANE_RESULTS)/$(1).odb: $(LANE_KEYS)/$(1).key
	$(LANE_FLOW) do-$(1) $(6)
endef
$(eval $(call lane_stage,2_1_floorplan,1_synth.odb,1_synth.sdc,$(LANE_SCRIPTS)/outline.tcl $(LANE_SCRIPTS)/scan_swap.tcl $(LANE_FLOORPLAN_HOOKS),FLOORPLAN))
$(eval $(call lane_stage,2_2_floorplan_macro,2_1_floorplan.odb,2_1_floorplan.sdc,$(LANE_SCRIPTS)/macros.tcl,MACROS))
$(eval $(call lane_stage,2_3_floorplan_tapcell,2_2_floorplan_macro.odb,2_1_floorplan.sdc,$(LANE_SCRIPTS)/tapcell.tcl,MACROS TAPS))
$(eval $(call lane_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,2_1_floorplan.sdc,$(LANE_SCRIPTS)/pdn.tcl $(LANE_SCRIPTS)/post_pdn.tcl $(LANE_SCRIPTS)/sram_vias.tcl $(LANE_SCRIPTS)/pins.tcl,MACROS GRID PINS,do-2_floorplan do-2_floorplan.sdc))

# COPIES
# Files that a stage writes beside its own database, under the names that the next stage
# reads.
$(LANE_RESULTS)/1_synth.sdc: $(LANE_RESULTS)/1_synth.odb ;
$(LANE_RESULTS)/2_1_floorplan.sdc: $(LANE_RESULTS)/2_1_floorplan.odb ;
$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc: $(LANE_RESULTS)/2_4_floorplan_pdn.odb ;
$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc: $(LANE_RESULTS)/3_5_place_dp.odb ;
$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc: $(LANE_RESULTS)/4_1_cts.odb ;
$(LANE_RESULTS)/5_1_grt.sdc: $(LANE_RESULTS)/5_1_grt.odb ;
$(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc: $(LANE_RESULTS)/5_3_fillcell.odb ;
$(LANE_RESULTS)/6_1_fill.sdc: $(LANE_RESULTS)/6_1_fill.odb ;

# PLACEMENT
$(eval $(call lane_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn.odb,2_floorplan.sdc,$(LANE_SCRIPTS)/first_placement.tcl $(LANE_SCRIPTS)/scan_stitch.tcl $(LANE_SCRIPTS)/eco_room.tcl,PLACEMENT))
$(eval $(call lane_stage,3_2_place_iop,3_1_place_gp_skip_io.odb,2_floorplan.sdc,,PINS))
$(eval $(call lane_stage,3_3_place_gp,3_2_place_iop.odb,2_floorplan.sdc,,PLACEMENT))
$(eval $(call lane_stage,3_4_place_resized,3_3_place_gp.odb,2_floorplan.sdc,$(LANE_RESIZE_HOOKS),PLACEMENT SPARES))
$(eval $(call lane_stage,3_5_place_dp,3_4_place_resized.odb,2_floorplan.sdc,,PLACEMENT,do-3_place do-3_place.sdc))

# CLOCK TREE
$(eval $(call lane_stage,4_1_cts,3_place.odb,3_place.sdc,$(LANE_SCRIPTS)/clock_tree.tcl $(LANE_SCRIPTS)/clock_repair.tcl $(FDE_LANE_SDC) $(LANE_CTS_HOOKS),CLOCK_TREE REPAIR,do-4_cts,$(LANE_CTS_ARGS)))

# ROUTING
$(eval $(call lane_stage,5_1_grt,4_cts.odb,4_cts.sdc,$(LANE_GRT_HOOKS),GLOBAL_ROUTE REPAIR))
$(eval $(call lane_stage,5_2_route,5_1_grt.odb,5_1_grt.sdc,,DETAILED_ROUTE))
$(eval $(call lane_stage,5_3_fillcell,5_2_route.odb,5_1_grt.sdc,,FINISH,do-5_route do-5_route.sdc))

# FINISH
# The final database, its DEF for sign-off, netlist and extracted parasitics, then the GDS.
$(eval $(call lane_stage,6_1_fill,5_route.odb,5_route.sdc,,FINISH,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call lane_key,6_report,$(LANE_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_1_fill.sdc,FINISH))
$(addprefix $(LANE_RESULTS)/6_final.,odb def v spef) &: $(LANE_KEYS)/6_report.key
	$(LANE_FLOW) do-6_report
$(eval $(call lane_key,gds,$(LANE_RESULTS)/6_final.def,FINISH))
$(LANE_RESULTS)/6_final.gds: $(LANE_KEYS)/gds.key
	$(LANE_FLOW) do-gds

.PHONY: fde_lane-synth fde_lane-floorplan fde_lane-place fde_lane-cts fde_lane-grt fde_lane-route fde_lane-final
fde_lane-synth: $(LANE_RESULTS)/1_synth.odb
fde_lane-floorplan: $(LANE_RESULTS)/2_4_floorplan_pdn.odb
fde_lane-place: $(LANE_RESULTS)/3_5_place_dp.odb
fde_lane-cts: $(LANE_RESULTS)/4_1_cts.odb
fde_lane-grt: $(LANE_RESULTS)/5_1_grt.odb
fde_lane-route: $(LANE_RESULTS)/5_3_fillcell.odb
fde_lane-final: $(LANE_RESULTS)/6_final.gds $(FDE_LANE_BUILD)/views/fde_lane.lef

# GATE
# The flow through global placement, held to its constraints, macros and supplies.
# The flow's own constraints (functional, scan enable free) and both modes as signed off
# are read. Shift mode is held only to its names, because the timer passes no clock
# through a clock gate whose test enable is held high.
# $(call lane_checks,DATABASE,SDC FILES,EDITS,ENDPOINTS,SCAN ENABLE FREE,LOG)
lane_checks = CHECK_DB=$(1) CHECK_SDC="$(2)" CHECK_EDITS="$(3)" CHECK_ENDPOINTS=$(4) \
    $(if $(5),FLOW_SCAN_EN_FREE=1,env -u FLOW_SCAN_EN_FREE) \
    $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/checks.tcl RUN_LOG_NAME_STEM=$(6)
.PHONY: fde_lane-gate
fde_lane-gate: $(LANE_RESULTS)/3_3_place_gp.odb
	$(call lane_checks,$<,$(FDE_LANE_SDC),,1,free,gate_flow)
	$(call lane_checks,$<,$(FDE_LANE_SDC),,1,,gate_func)
	$(call lane_checks,$<,$(FDE_LANE_SHIFT_SDC),,0,,gate_shift)

# GATE CASES
# Each bad input must fail the gate, for its own reason.
# $(call lane_gate_case,NAME,SDC FILES,EDITS,EXPECTED)
define lane_gate_case
	if $(call lane_checks,$(LANE_RESULTS)/3_3_place_gp.odb,$(2),$(3),1,free,case_$(1)) > /dev/null; then \
	    echo "CASE $(1): the gate passed a bad input"; exit 1; fi
	grep "GATE FAIL: $(4)" $(FDE_LANE_BUILD)/logs/asap7/fde_lane/base/case_$(1).log
	@echo "CASE $(1): failed as expected"
endef
LANE_CASES = $(FDE_LANE_ROOT)/tests/cases
.PHONY: fde_lane-gate-cases
fde_lane-gate-cases: $(LANE_RESULTS)/3_3_place_gp.odb
	$(call lane_gate_case,unconstrained,$(FDE_LANE_SDC) $(LANE_CASES)/fde_lane_unconstrained.sdc,,timing setup is incomplete)
	$(call lane_gate_case,unmatched,$(FDE_LANE_SDC) $(LANE_CASES)/fde_lane_unmatched.sdc,,constraint matches nothing)
	$(call lane_gate_case,macro_overlap,$(FDE_LANE_SDC),$(LANE_CASES)/fde_lane_macro_overlap.tcl,macros .* overlap)
	$(call lane_gate_case,supply_open,$(FDE_LANE_SDC),$(LANE_CASES)/fde_lane_supply_open.tcl,supply pin)

# EQUIVALENCE
# The last netlist of the gate's flow against the RTL, with scan held off.
# $(call lane_equivalence,FOLDER,DATABASE,EDITS)
define lane_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call reference,fde_lane,$(LANE_LIBS),$(1)/in/reference.v,$(FDE_LANE_PARAMETERS),$(FDE_LANE_FILES),scan_out) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	NETLIST_DB=$(2) NETLIST_FILE=$(1)/in/netlist.v NETLIST_EDITS="$(3)" \
	    $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/netlist.tcl RUN_LOG_NAME_STEM=netlist > $(1)/netlist.log
	cp -r $(FDE_LANE_BUILD)/synth/stages $(1)/in/stages
	$(foreach lib,$(LANE_LIBS),$(if $(filter %.gz,$(lib)),zcat $(lib) > $(1)/in/$(notdir $(lib:.gz=)),cp $(lib) $(1)/in/);)
	$(call equivalence_job,$(1),fde_lane,$(LANE_LIBS:.gz=),clk,scan_en: 0,rst_n: 0,16,1800)
	cd "$$(realpath $(1))" && $(EQUIVALENCE)
endef
.PHONY: fde_lane-equivalence fde_lane-equivalence-case
LANE_EQ_FOLDER ?= $(FDE_LANE_BUILD)/equivalence
LANE_EQ_EDITS ?=
fde_lane-equivalence: $(LANE_RESULTS)/3_3_place_gp.odb
	$(call lane_equivalence,$(LANE_EQ_FOLDER),$<,$(LANE_EQ_EDITS))

# The check must find a gate that the bad input changes.
fde_lane-equivalence-case: $(LANE_RESULTS)/3_3_place_gp.odb
	if $(MAKE) --no-print-directory -f $(FDE_LANE_ROOT)/flow/fde_lane.mk fde_lane-equivalence \
	    LANE_EQ_FOLDER=$(FDE_LANE_BUILD)/equivalence_case LANE_EQ_EDITS=$(LANE_CASES)/fde_lane_netlist_fault.tcl; then \
	    echo "CASE netlist_fault: the equivalence check passed a bad netlist"; exit 1; fi
	$(call equivalence_refuted,$(FDE_LANE_BUILD)/equivalence_case)
	@echo "CASE netlist_fault: failed as expected"

# DROP ESTIMATE
# Static drop of the placed lane at the slow corner, from an estimated activity, with
# the worst, the 99.9th percentile and the mean over the cells' supply pins.
.PHONY: fde_lane-drop
fde_lane-drop: $(LANE_RESULTS)/3_5_place_dp.odb
	mkdir -p $(FDE_LANE_BUILD)/drop
	DROP_DB=$< DROP_SDC=$(FDE_LANE_SDC) DROP_FOLDER=$(FDE_LANE_BUILD)/drop DROP_ACTIVITY=0.1 DROP_SRAM_W=0.004 \
	    env -u FLOW_SCAN_EN_FREE $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/drop.tcl RUN_LOG_NAME_STEM=drop > /dev/null
	python3 -c "import csv, sys; \
	    [print(f'{net}: worst {100 * v[-1] / 0.63:.2f}%, 99.9th percentile {100 * v[int(len(v) * 0.999)] / 0.63:.2f}%, mean {100 * sum(v) / len(v) / 0.63:.3f}% of 0.63 V') \
	     for net, ref in (('VDD', 0.63), ('VSS', 0.0)) \
	     for v in [sorted(abs(float(r['Voltage']) - ref) for r in csv.DictReader(open('$(FDE_LANE_BUILD)/drop/' + net + '.csv')))]]" \
	    | tee $(FDE_LANE_BUILD)/drop/drop.rpt

# VIEWS
# The lane's abstract for the top, from the routed lane and its extracted parasitics, so
# that the timing carries the lane's own clock insertion delay. The typical view is for
# sign-off's typical corner.
LANE_VIEWS = $(FDE_LANE_BUILD)/views
# $(call lane_view,CORNER,NAME)
lane_view = VIEW_DB=$(LANE_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_RESULTS)/6_final.spef VIEW_SDC=$(FDE_LANE_SDC) \
    VIEW_FOLDER=$(LANE_VIEWS) VIEW_CORNER=$(1) VIEW_NAME=$(2) env -u FLOW_SCAN_EN_FREE \
    $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=view_$(2) > /dev/null
$(addprefix $(LANE_VIEWS)/,fde_lane.lef fde_lane_SS.lib fde_lane_TT.lib fde_lane_FF.lib) &: \
    $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_SCRIPTS)/views.tcl $(FDE_LANE_SDC)
	mkdir -p $(LANE_VIEWS)
	$(call lane_view,slow,SS)
	$(call lane_view,typ,TT)
	$(call lane_view,fast,FF)
	grep -h "mean register clock arrival" $(FDE_LANE_BUILD)/logs/asap7/fde_lane/base/view_*.log
.PHONY: fde_lane-views
fde_lane-views: $(LANE_VIEWS)/fde_lane.lef

# Views of the placed lane, with ideal clocks and estimated wires, let the top be
# synthesized for CI's early sign-off run without the lane's back end.
LANE_PLACED_VIEWS = $(FDE_LANE_BUILD)/placed_views
lane_placed_view = VIEW_DB=$(LANE_RESULTS)/3_5_place_dp.odb VIEW_SPEF= VIEW_SDC=$(FDE_LANE_SDC) \
    VIEW_FOLDER=$(LANE_PLACED_VIEWS) VIEW_CORNER=$(1) VIEW_NAME=$(2) env -u FLOW_SCAN_EN_FREE \
    $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=placed_view_$(2) > /dev/null
$(addprefix $(LANE_PLACED_VIEWS)/,fde_lane.lef fde_lane_SS.lib fde_lane_FF.lib) &: \
    $(LANE_RESULTS)/3_5_place_dp.odb $(LANE_SCRIPTS)/views.tcl $(FDE_LANE_SDC)
	mkdir -p $(LANE_PLACED_VIEWS)
	$(call lane_placed_view,slow,SS)
	$(call lane_placed_view,fast,FF)

# FLOORPLAN CHECK
# The placed lane and its settings held to the floorplan and scan targets. The lane is
# read after its first placement, with the chains stitched, because the target is the
# starting utilization, before port buffers and repair. Those add about a point by the
# end of placement (54.5% reads 55.5%).
.PHONY: fde_lane-check fde_lane-check-case
fde_lane-check: $(LANE_RESULTS)/3_1_place_gp_skip_io.def
	python3 $(FDE_LANE_ROOT)/scripts/check_floorplan.py --def $< $(addprefix --config ,$(LANE_SETTINGS)) --lef $(LANE_CHECK_LEFS)

# The check must fail on a lane off the outline grid and ratio, with a pin on the north edge.
fde_lane-check-case:
	mkdir -p $(FDE_LANE_BUILD)
	! python3 $(FDE_LANE_ROOT)/scripts/check_floorplan.py --def $(LANE_CASES)/fde_lane_floorplan_bad.def \
	    --config $(LANE_CONFIG) --lef $(LANE_LEFS) --unstitched > $(FDE_LANE_BUILD)/check_case.log
	grep "^FAIL outline:grid" $(FDE_LANE_BUILD)/check_case.log
	grep "^FAIL outline:aspect" $(FDE_LANE_BUILD)/check_case.log
	grep "^FAIL pins:side.*rx_data\[0\]" $(FDE_LANE_BUILD)/check_case.log
	@echo "CASE floorplan_bad: failed as expected"

# DEF
# For the tools that read no database: sign-off's early run and the pictures.
$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb
	DEF_DB=$< DEF_FILE=$@ $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/def.tcl RUN_LOG_NAME_STEM=def_$* > /dev/null

# PICTURE
FDE_LANE_PICTURE ?= $(FDE_LANE_ROOT)/runs/fde_lane_placed.png
.PHONY: fde_lane-picture
fde_lane-picture: $(LANE_RESULTS)/3_5_place_dp.def
	PICTURE_DEF=$< PICTURE_FILE=$(FDE_LANE_PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_FLOW) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(FDE_LANE_BUILD) FDE_LANE_ROOT=$(FDE_LANE_ROOT) \
	    run RUN_SCRIPT=$(LANE_SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture > /dev/null

FDE_LANE_ROUTED_PICTURE ?= $(FDE_LANE_ROOT)/runs/fde_lane_routed.png
.PHONY: fde_lane-picture-routed
fde_lane-picture-routed: $(LANE_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_FILE=$(FDE_LANE_ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_FLOW) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(FDE_LANE_BUILD) FDE_LANE_ROOT=$(FDE_LANE_ROOT) \
	    run RUN_SCRIPT=$(LANE_SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture_routed > /dev/null

# TIMING REPORT
# Both modes as signed off, at each stage with its own parasitics.
# $(call lane_report,DATABASE,SDC FILES,REPORT,CLOCKED,PARASITICS)
lane_report = REPORT_DB=$(1) REPORT_SDC="$(2)" REPORT_FILE=$(3) REPORT_CLOCKED=$(4) REPORT_PARASITICS=$(5) \
    env -u FLOW_SCAN_EN_FREE \
    $(LANE_FLOW) run RUN_SCRIPT=$(LANE_SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report > /dev/null
# $(call lane_reports,STAGE,DATABASE,CLOCKED,PARASITICS)
define lane_reports
	$(call lane_report,$(2),$(FDE_LANE_SDC),$(FDE_LANE_BUILD)/$(1)_func.rpt,$(3),$(4))
	$(call lane_report,$(2),$(FDE_LANE_SHIFT_SDC),$(FDE_LANE_BUILD)/$(1)_shift.rpt,$(3),$(4))
	head -3 $(FDE_LANE_BUILD)/$(1)_func.rpt $(FDE_LANE_BUILD)/$(1)_shift.rpt
endef
.PHONY: fde_lane-report fde_lane-report-cts fde_lane-report-grt fde_lane-report-final
fde_lane-report: $(LANE_RESULTS)/3_5_place_dp.odb
	$(call lane_reports,place,$<,0,placement)
fde_lane-report-cts: $(LANE_RESULTS)/4_1_cts.odb
	$(call lane_reports,cts,$<,1,placement)
fde_lane-report-grt: $(LANE_RESULTS)/5_1_grt.odb
	$(call lane_reports,grt,$<,1,global_routing)
fde_lane-report-final: $(LANE_RESULTS)/6_final.spef
	$(call lane_reports,final,$(LANE_RESULTS)/6_final.odb,1,$<)
