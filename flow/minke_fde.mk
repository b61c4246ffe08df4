MINKE_FDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOOLS_HOME
include $(MINKE_FDE_ROOT)/tools/tools.mk
endif

# SOURCES
# The lanes are hardened, so the top is synthesized with the lane's RTL left out and its
# Liberty view in its place.
MINKE_FDE_DESIGN ?= $(MINKE_FDE_ROOT)/design.json
MINKE_FDE_LANE_DESIGN ?= $(MINKE_FDE_ROOT)/designs/fde_lane.json
MINKE_FDE_FILES ?= $(addprefix $(MINKE_FDE_ROOT)/,$(shell python3 -c "import json; \
    top = json.load(open('$(MINKE_FDE_DESIGN)'))['files']; lane = json.load(open('$(MINKE_FDE_LANE_DESIGN)'))['files']; \
    print(' '.join(f for f in top if f not in lane or f.endswith(('fde_clock_gate.sv', 'fde_reset_stage.sv'))))" 2>/dev/null))
MINKE_FDE_SDC ?= $(MINKE_FDE_ROOT)/constraints/minke_fde_func.sdc
MINKE_FDE_SHIFT_SDC = $(MINKE_FDE_ROOT)/constraints/minke_fde_shift.sdc

# BUILD FOLDERS
MINKE_FDE_BUILD ?= $(MINKE_FDE_ROOT)/build/minke_fde
TOP_RESULTS = $(MINKE_FDE_BUILD)/results/asap7/minke_fde/base
TOP_KEYS = $(MINKE_FDE_BUILD)/keys
TOP_CONFIG = $(MINKE_FDE_ROOT)/flow/minke_fde/config.mk
TOP_SETTINGS ?= $(TOP_CONFIG)
TOP_RESIZE_HOOKS ?=
TOP_CTS_HOOKS ?=
TOP_GRT_HOOKS ?=
TOP_SCRIPTS = $(MINKE_FDE_ROOT)/flow/minke_fde

# LANE VIEWS
# The lane's abstract, from its own build: one LEF and one Liberty file for each corner.
LANE_VIEWS ?= $(MINKE_FDE_ROOT)/build/fde_lane/views
LANE_LEF ?= $(LANE_VIEWS)/fde_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/fde_lane_SS.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/fde_lane_FF.lib
LANE_GDS ?= $(MINKE_FDE_ROOT)/build/fde_lane/results/asap7/fde_lane/base/6_final.gds

# LIBRARIES
# Slow corner for synthesis. Standard cells come first, the macros last.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_VT = L R
TOP_LIBS = $(foreach vt,$(TOP_VT),\
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
    $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(LANE_LIB_SLOW)
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(LANE_LEF)
# The flavours that layout may place, which the checks of a placed top read.
TOP_LAYOUT_VT ?= $(TOP_VT)
TOP_CHECK_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(TOP_LAYOUT_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(LANE_LEF)

# Flops are plain DFFHQN for the scan swap, as in the lane.
TOP_BARRED = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
MINKE_FDE_SYNTH_DONT_USE = $(TOP_BARRED) SDF*
MINKE_FDE_LAYOUT_DONT_USE = $(TOP_BARRED) DFFHQN*

TOP_FLOW = $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(MINKE_FDE_BUILD) \
    MINKE_FDE_ROOT=$(MINKE_FDE_ROOT) DONT_USE_CELLS="$(MINKE_FDE_LAYOUT_DONT_USE)" \
    LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) LANE_GDS=$(TOP_LANE_GDS) \
    CTS_ARGS="$(TOP_CTS_ARGS)"

# The clock tree is held to 30 ps of skew, as in the lane, well inside sign-off's window
# around the mean arrival for port registers.
TOP_CLOCK_MAX_SKEW = 30
TOP_CTS_ARGS = $(call clock_tree_args,$(TOP_CLOCK_MAX_SKEW))

# STAGE KEYS
# A stage reruns only when the content of its inputs changes: its key is a digest of the
# files it reads and of its sections of the settings. An underscore in a section's name
# stands for a space, and TEXT is a setting from outside the settings file.
# $(call top_key,STAGE,FILES,SECTIONS,TEXT)
define top_key
$(TOP_KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(TOP_KEYS)
	@{ cat $(2) | sha256sum; \
	   $(foreach section,DESIGN LIBRARIES ROUTING $(3),awk '/^# $(subst _, ,$(section))$$$$/,/^$$$$/' $(TOP_SETTINGS);) \
	   $(if $(4),echo '$(4)';) \
	   echo '$(MINKE_FDE_LAYOUT_DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stage $(1) is out of date"; fi
endef
.PHONY: FORCE
FORCE:

# SYNTHESIS
$(eval $(call top_key,synth,$(MINKE_FDE_FILES) $(MINKE_FDE_SDC) $(SYNTH_SCRIPT_FILES) $(LANE_LIB_SLOW) $(LANE_LEF),))
$(MINKE_FDE_BUILD)/synth/minke_fde.v: $(TOP_KEYS)/synth.key
	rm -rf $(MINKE_FDE_BUILD)/synth
	SYNTH_TOP=minke_fde SYNTH_FILES="$(MINKE_FDE_FILES)" SYNTH_PARAMETERS="" \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" SYNTH_SDC=$(MINKE_FDE_SDC) \
	SYNTH_DONT_USE="$(MINKE_FDE_SYNTH_DONT_USE)" SYNTH_OUT=$(MINKE_FDE_BUILD)/synth \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIS) > $(MINKE_FDE_BUILD)/synth.log 2>&1 || { tail -20 $(MINKE_FDE_BUILD)/synth.log; exit 1; }

MINKE_FDE_NETLIST ?= $(MINKE_FDE_BUILD)/synth/minke_fde.v
$(TOP_RESULTS)/1_synth.odb: $(MINKE_FDE_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/1_2_yosys.v
	cp $(MINKE_FDE_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	FLOW_SCAN_EN_FREE=1 $(TOP_FLOW) do-1_synth

# FLOORPLAN
# $(call top_stage,STAGE,PREVIOUS,SCRIPTS,SECTIONS,COPIES,TEXT)
define top_stage
$(eval $(call top_key,$(1),$(TOP_RESULTS)/$(2) $(3),$(4),$(6)))
$(TOP_RESULTS)/$(1).odb: $(TOP_KEYS)/$(1).key
	$(TOP_FLOW) do-$(1) $(5)
endef
TOP_GEOMETRY = $(TOP_SCRIPTS)/geometry.tcl
$(eval $(call top_stage,2_1_floorplan,1_synth.odb,$(TOP_GEOMETRY) $(TOP_SCRIPTS)/outline.tcl $(TOP_SCRIPTS)/fastroute.tcl $(TOP_SCRIPTS)/post_floorplan.tcl $(TOP_SCRIPTS)/keepout.tcl $(TOP_SCRIPTS)/scan_swap.tcl,FLOORPLAN))
$(eval $(call top_stage,2_2_floorplan_macro,2_1_floorplan.odb,$(TOP_GEOMETRY) $(TOP_SCRIPTS)/macros.tcl,MACROS))
$(eval $(call top_stage,2_3_floorplan_tapcell,2_2_floorplan_macro.odb,,MACROS))
$(eval $(call top_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,$(TOP_GEOMETRY) $(TOP_SCRIPTS)/pdn.tcl $(TOP_SCRIPTS)/pins.tcl,MACROS GRID PINS,do-2_floorplan do-2_floorplan.sdc))

# PLACEMENT
$(eval $(call top_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn.odb,$(TOP_GEOMETRY) $(TOP_SCRIPTS)/regions.tcl $(TOP_SCRIPTS)/fence_members.tcl $(TOP_SCRIPTS)/first_placement.tcl $(TOP_SCRIPTS)/scan_stitch.tcl,PLACEMENT))
$(eval $(call top_stage,3_2_place_iop,3_1_place_gp_skip_io.odb,,PINS))
$(eval $(call top_stage,3_3_place_gp,3_2_place_iop.odb,,PLACEMENT))
$(eval $(call top_stage,3_4_place_resized,3_3_place_gp.odb,$(TOP_SCRIPTS)/place_repair.tcl $(TOP_RESIZE_HOOKS),PLACEMENT SPARES))
$(eval $(call top_stage,3_5_place_dp,3_4_place_resized.odb,$(TOP_SCRIPTS)/fence_buffers.tcl,PLACEMENT,do-3_place do-3_place.sdc))

# COPIES
# Files that a stage writes beside its own database.
$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc: $(TOP_RESULTS)/3_5_place_dp.odb ;
$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc: $(TOP_RESULTS)/4_1_cts.odb ;
$(TOP_RESULTS)/5_1_grt.sdc: $(TOP_RESULTS)/5_1_grt.odb ;
$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc: $(TOP_RESULTS)/5_3_fillcell.odb ;
$(TOP_RESULTS)/6_1_fill.sdc: $(TOP_RESULTS)/6_1_fill.odb ;

# CLOCK TREE
$(eval $(call top_stage,4_1_cts,3_place.odb,$(TOP_RESULTS)/3_place.sdc $(TOP_SCRIPTS)/clock_tree.tcl $(TOP_SCRIPTS)/clock_repair.tcl $(MINKE_FDE_SDC) $(TOP_CTS_HOOKS),CLOCK_TREE REPAIR,do-4_cts,$(TOP_CTS_ARGS)))

# ROUTING
$(eval $(call top_stage,5_1_grt,4_cts.odb,$(TOP_RESULTS)/4_cts.sdc $(TOP_GRT_HOOKS),GLOBAL_ROUTE REPAIR))
$(eval $(call top_stage,5_2_route,5_1_grt.odb,$(TOP_RESULTS)/5_1_grt.sdc,DETAILED_ROUTE))
$(eval $(call top_stage,5_3_fillcell,5_2_route.odb,$(TOP_RESULTS)/5_1_grt.sdc,FINISH,do-5_route do-5_route.sdc))

# FINISH
# The final database, its DEF for sign-off, netlist and extracted parasitics, then the
# GDS with the lanes' layout merged in.
$(eval $(call top_stage,6_1_fill,5_route.odb,$(TOP_RESULTS)/5_route.sdc,FINISH,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call top_key,6_report,$(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_SCRIPTS)/final_report.tcl,FINISH))
$(addprefix $(TOP_RESULTS)/6_final.,odb def v spef) &: $(TOP_KEYS)/6_report.key
	$(TOP_FLOW) do-6_report
# The lane's via cells are renamed after the lane first, because the top's generated
# vias can carry the same names with other shapes.
TOP_LANE_GDS = $(MINKE_FDE_BUILD)/lane_gds/fde_lane.gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(TOP_LANE_GDS): $(LANE_GDS) $(MINKE_FDE_ROOT)/scripts/lane_gds.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) $(MINKE_FDE_ROOT)/scripts/lane_gds.py $< $@
$(eval $(call top_key,gds,$(TOP_RESULTS)/6_final.def $(TOP_LANE_GDS),FINISH))
$(TOP_RESULTS)/6_final.gds: $(TOP_KEYS)/gds.key
	$(TOP_FLOW) do-gds

# CHECK VIEWS
# The floorplan check and the early sign-off read DEF.
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=write_def_$* \
	    TOP_DATABASE=$< TOP_DEF=$@

.PHONY: minke_fde-synth minke_fde-floorplan minke_fde-place minke_fde-cts minke_fde-grt minke_fde-route minke_fde-final
.PHONY: minke_fde-check minke_fde-picture minke_fde-report
minke_fde-synth: $(TOP_RESULTS)/1_synth.odb
minke_fde-floorplan: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
minke_fde-place: $(TOP_RESULTS)/3_5_place_dp.odb
minke_fde-cts: $(TOP_RESULTS)/4_1_cts.odb
minke_fde-grt: $(TOP_RESULTS)/5_1_grt.odb
minke_fde-route: $(TOP_RESULTS)/5_3_fillcell.odb
minke_fde-final: $(TOP_RESULTS)/6_final.gds

# The placed design held to the floorplan and scan targets.
# TOP_SIGNOFF names the configuration whose bump map the check reads.
TOP_SIGNOFF ?= $(MINKE_FDE_ROOT)/signoff/minke_fde.toml
minke_fde-check: $(TOP_RESULTS)/3_5_place_dp.def
	python3 $(MINKE_FDE_ROOT)/scripts/check_floorplan.py --def $< $(addprefix --config ,$(TOP_SETTINGS)) \
	    --lef $(TOP_CHECK_LEFS) --signoff $(TOP_SIGNOFF)

# The check must fail on a top with a mirrored lane turned, a keep-out left open on M7, a
# pin off the die edge, and no grid over the lanes or under the bumps.
.PHONY: minke_fde-check-case
minke_fde-check-case:
	! python3 $(MINKE_FDE_ROOT)/scripts/check_floorplan.py --def $(MINKE_FDE_ROOT)/tests/cases/minke_fde_floorplan_bad.def \
	    --config $(TOP_CONFIG) --signoff $(MINKE_FDE_ROOT)/signoff/minke_fde.toml --unstitched \
	    --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef \
	    $(MINKE_FDE_ROOT)/tests/cases/fde_lane_outline.lef > $(MINKE_FDE_BUILD)/check_case.log
	grep -q "^FAIL macros:u_lane1:orientation" $(MINKE_FDE_BUILD)/check_case.log
	grep -q "^FAIL keepout:routing" $(MINKE_FDE_BUILD)/check_case.log
	grep -q "^FAIL pins:sides.*rx_data\[0\]" $(MINKE_FDE_BUILD)/check_case.log
	grep -q "^FAIL grid:u_lane0:VDD:m7" $(MINKE_FDE_BUILD)/check_case.log
	grep -q "^FAIL bumps:VDD:" $(MINKE_FDE_BUILD)/check_case.log
	@echo "The floorplan check fails on the bad case, as it must"

# TIMING REPORT
# The top in each mode as signed off: setup and hold at each corner, the worst path of
# each class and the design's size, with placement parasitics and ideal clocks and a
# global route for congestion, or with the tree and the extracted parasitics.
# $(call top_report,DATABASE,SDC FILES,NAME,CLOCKED,PARASITICS)
top_report = REPORT_DB=$(1) REPORT_SDC="$(2)" REPORT_FILE=$(MINKE_FDE_BUILD)/$(3).rpt \
    REPORT_CONGESTION=$(MINKE_FDE_BUILD)/$(3)_congestion.rpt REPORT_CLOCKED=$(4) REPORT_PARASITICS=$(5) \
    env -u FLOW_SCAN_EN_FREE $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report_$(3) > /dev/null
.PHONY: minke_fde-report-final
minke_fde-report: $(TOP_RESULTS)/3_5_place_dp.odb
	$(call top_report,$<,$(MINKE_FDE_SDC),place_func,0,placement)
	$(call top_report,$<,$(MINKE_FDE_SHIFT_SDC),place_shift,0,placement)
	head -12 $(MINKE_FDE_BUILD)/place_func.rpt
	head -1 $(MINKE_FDE_BUILD)/place_shift.rpt
minke_fde-report-final: $(TOP_RESULTS)/6_final.spef
	$(call top_report,$(TOP_RESULTS)/6_final.odb,$(MINKE_FDE_SDC),final_func,1,$<)
	$(call top_report,$(TOP_RESULTS)/6_final.odb,$(MINKE_FDE_SHIFT_SDC),final_shift,1,$<)
	head -14 $(MINKE_FDE_BUILD)/final_func.rpt
	head -3 $(MINKE_FDE_BUILD)/final_shift.rpt

# PICTURE
MINKE_FDE_PICTURE ?= $(MINKE_FDE_ROOT)/runs/minke_fde_placed.png
minke_fde-picture: $(TOP_RESULTS)/3_5_place_dp.def
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$< TOP_PICTURE_LEFS="$(TOP_CHECK_LEFS)" \
	TOP_PICTURE_PNG=$(MINKE_FDE_PICTURE) $(OPENROAD) -no_init -exit \
	    -threads $(TOOL_THREADS) $(TOP_SCRIPTS)/picture.tcl \
	    > $(MINKE_FDE_BUILD)/picture.log 2>&1 || { tail -20 $(MINKE_FDE_BUILD)/picture.log; exit 1; }

MINKE_FDE_ROUTED_PICTURE ?= $(MINKE_FDE_ROOT)/runs/minke_fde_routed.png
.PHONY: minke_fde-picture-routed
minke_fde-picture-routed: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$< TOP_PICTURE_LEFS="$(TOP_CHECK_LEFS)" \
	TOP_PICTURE_PNG=$(MINKE_FDE_ROUTED_PICTURE) $(OPENROAD) -no_init -exit \
	    -threads $(TOOL_THREADS) $(TOP_SCRIPTS)/picture.tcl \
	    > $(MINKE_FDE_BUILD)/picture_routed.log 2>&1 || { tail -20 $(MINKE_FDE_BUILD)/picture_routed.log; exit 1; }

# BUMP MAP
# The sign-off configuration includes the bump map as points on the M9 straps, which
# scripts/bump_map.py writes from the routed top's grid. It is committed, and rewritten
# here only when the bump map or the grid changes.
TOP_BUMP_PAD = 16
TOP_BUMP_LATTICE = 4 14
# $(call bump_map,OUTPUTS)
bump_map = python3 $(MINKE_FDE_ROOT)/scripts/bump_map.py --def $(TOP_RESULTS)/6_final.def \
    --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) --origin $(TOP_BUMP_LATTICE) \
    --keepout $(TOP_KEEPOUT) $(TOP_KEEPOUT_HALO) $(1)
TOP_BUMP_PITCH = $(shell awk '/^export TOP_BUMP_PITCH/ {print $$4}' $(TOP_CONFIG))
TOP_KEEPOUT = $(shell awk '/^export TOP_KEEPOUT =/ {print $$4, $$5}' $(TOP_CONFIG))
TOP_KEEPOUT_HALO = $(shell awk '/^export TOP_KEEPOUT_HALO/ {print $$4}' $(TOP_CONFIG))
.PHONY: minke_fde-bumps
minke_fde-bumps: $(TOP_RESULTS)/6_final.def
	$(call bump_map,--toml $(MINKE_FDE_ROOT)/signoff/minke_fde_bumps.toml)

# DROP ESTIMATE
# Static drop of the routed top at the slow corner, fed at the bump pads, with estimated
# activity in the top's cells and each lane copy at its own run's power.
TOP_DROP_LANE_W ?= 0.040
.PHONY: minke_fde-drop
minke_fde-drop: $(TOP_RESULTS)/6_final.def
	mkdir -p $(MINKE_FDE_BUILD)/drop
	$(call bump_map,--vsrc $(MINKE_FDE_BUILD)/drop --volts 0.63)
	DROP_DB=$(TOP_RESULTS)/6_final.odb DROP_SDC=$(MINKE_FDE_SDC) DROP_FOLDER=$(MINKE_FDE_BUILD)/drop \
	DROP_ACTIVITY=0.1 DROP_SRAM_W=0.009 DROP_LANE_W=$(TOP_DROP_LANE_W) \
	    env -u FLOW_SCAN_EN_FREE $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/drop.tcl RUN_LOG_NAME_STEM=drop > /dev/null
	python3 $(MINKE_FDE_ROOT)/scripts/drop_summary.py --volts 0.63 $(MINKE_FDE_BUILD)/drop/VDD.csv $(MINKE_FDE_BUILD)/drop/VSS.csv \
	    | tee $(MINKE_FDE_BUILD)/drop/drop.rpt
