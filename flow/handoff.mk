# HAND-OFF
# Views for chip integration, in build/handoff/STATE/LEVEL.
HANDOFF = $(BUILD)/handoff
HANDOFF_SCRIPTS = $(ROOT)/flow/handoff
HANDOFF_STATES = frozen eco gated fast spares metal
HANDOFF_LEVELS = fde_lane minke_fde
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# SOURCES
# Each level's final results, and the lane's views. The ECO and the gated levels write
# their own build folders.
HANDOFF_frozen_fde_lane = $(LANE_RESULTS)
HANDOFF_frozen_fde_lane_views = $(LANE_VIEWS)
HANDOFF_frozen_minke_fde = $(TOP_RESULTS)
HANDOFF_eco_fde_lane = $(BUILD)/fde_lane_eco/results/asap7/fde_lane/base
HANDOFF_eco_fde_lane_views = $(BUILD)/fde_lane_eco/views
HANDOFF_eco_minke_fde = $(BUILD)/minke_fde_eco/results/asap7/minke_fde/base
HANDOFF_ECO_TARGETS = fde_lane-eco minke_fde-eco
HANDOFF_gated_fde_lane = $(BUILD)/fde_lane_gated/results/asap7/fde_lane/base
HANDOFF_gated_fde_lane_views = $(BUILD)/fde_lane_gated/views
HANDOFF_gated_minke_fde = $(BUILD)/minke_fde_gated/results/asap7/minke_fde/base
HANDOFF_GATED_TARGETS = fde_lane_gated-final minke_fde_gated-final
HANDOFF_fast_fde_lane = $(BUILD)/fde_lane_fast/results/asap7/fde_lane/base
HANDOFF_fast_fde_lane_views = $(BUILD)/fde_lane_fast/views
HANDOFF_fast_minke_fde = $(BUILD)/minke_fde_fast/results/asap7/minke_fde/base
HANDOFF_FAST_TARGETS = fde_lane_fast-final minke_fde_fast-final
HANDOFF_spares_fde_lane = $(BUILD)/fde_lane_spares/results/asap7/fde_lane/base
HANDOFF_spares_fde_lane_views = $(BUILD)/fde_lane_spares/views
HANDOFF_spares_minke_fde = $(BUILD)/minke_fde_spares/results/asap7/minke_fde/base
HANDOFF_SPARES_TARGETS = fde_lane_spares-final minke_fde_spares-final
# Release 1.4 changes the top in the metal alone and reuses release 1.3's lane.
HANDOFF_metal_fde_lane = $(HANDOFF_spares_fde_lane)
HANDOFF_metal_fde_lane_views = $(HANDOFF_spares_fde_lane_views)
HANDOFF_metal_minke_fde = $(BUILD)/minke_fde_metal/results/asap7/minke_fde/base
HANDOFF_METAL_TARGETS = fde_lane_spares-final minke_fde_metal-final

# LIBRARIES
# The macros' views beside the kit's cells at each corner. The SRAM views are typical
# only, and the top reads the lane's view of the same state and corner.
HANDOFF_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(call HANDOFF_MACROS_LEVEL,STATE,CORNER)
HANDOFF_MACROS_fde_lane = $(HANDOFF_NLDM)/fakeram7_256x32.lib
HANDOFF_MACROS_minke_fde = $(HANDOFF_NLDM)/fakeram_256x128.lib $(HANDOFF)/$(1)/fde_lane/fde_lane_$(2).lib

# The kit has one set of extraction rules, which every corner takes.
HANDOFF_RC_RULES_SS = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_RULES_TT = $(HANDOFF_RC_RULES_SS)
HANDOFF_RC_RULES_FF = $(HANDOFF_RC_RULES_SS)

# SESSIONS
# Each level's own flow settings, with WORK_HOME moved to build/handoff/work, so that the
# sessions write nothing into the level's build folder. The fast levels' settings also
# load the SLVT cells.
HANDOFF_FLOW_fde_lane = $(LANE_FLOW)
HANDOFF_FLOW_minke_fde = $(TOP_FLOW)
HANDOFF_FLOW_fast_fde_lane = $(LANE_FLOW) DESIGN_CONFIG=$(ROOT)/flow/fde_lane_fast/config.mk
HANDOFF_FLOW_fast_minke_fde = $(TOP_FLOW) DESIGN_CONFIG=$(ROOT)/flow/minke_fde_fast/config.mk
HANDOFF_FLOW_spares_fde_lane = $(LANE_FLOW) DESIGN_CONFIG=$(ROOT)/flow/fde_lane_spares/config.mk
HANDOFF_FLOW_spares_minke_fde = $(TOP_FLOW) DESIGN_CONFIG=$(ROOT)/flow/minke_fde_spares/config.mk
HANDOFF_FLOW_metal_fde_lane = $(HANDOFF_FLOW_spares_fde_lane)
HANDOFF_FLOW_metal_minke_fde = $(HANDOFF_FLOW_spares_minke_fde)
handoff_flow = $(or $(HANDOFF_FLOW_$(1)_$(2)),$(HANDOFF_FLOW_$(2)))
# $(call handoff_session,STATE,LEVEL,SCRIPT,LOG,SETTINGS)
handoff_session = $(5) env -u FLOW_SCAN_EN_FREE $(call handoff_flow,$(1),$(2)) WORK_HOME=$(HANDOFF)/work/$(1)/$(2) \
    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/$(3) RUN_LOG_NAME_STEM=$(4) > /dev/null \
    || { tail -20 $(HANDOFF)/work/$(1)/$(2)/logs/asap7/$(2)/base/$(4).log; exit 1; }

# LAYOUT AND NETLIST
# $(call handoff_level,STATE,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_$(1)_$(2))/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF_$(1)_$(2))/6_final.v
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# PARASITICS
# $(call handoff_parasitics,STATE,LEVEL,CORNER)
define handoff_parasitics
$(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef: $(HANDOFF_$(1)_$(2))/6_final.odb $(HANDOFF_SCRIPTS)/extract.tcl
	mkdir -p $$(dir $$@)
	$$(call handoff_session,$(1),$(2),extract.tcl,extract_$(3),HANDOFF_DB=$$< HANDOFF_CORNER=$(3) \
	    HANDOFF_RC_RULES=$(HANDOFF_RC_RULES_$(3)) HANDOFF_SPEF=$$@)
endef

# CONSTRAINTS
# Each mode's constraints as signed off, with the budgets written against the clock ports
# at the corner's mean register clock arrival. A speed grade's own constraints stand in
# for a mode where it has them.
HANDOFF_GRADE_fast = fast
HANDOFF_GRADE_spares = fast
HANDOFF_GRADE_metal = fast
# $(call handoff_mode_sdc,STATE,LEVEL,MODE)
handoff_mode_sdc = $(firstword $(if $(HANDOFF_GRADE_$(1)),$(wildcard $(ROOT)/constraints/$(2)_$(HANDOFF_GRADE_$(1))_$(3).sdc)) \
    $(ROOT)/constraints/$(2)_$(3).sdc)
# $(call handoff_constraints,STATE,LEVEL,MODE,CORNER)
define handoff_constraints
$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(HANDOFF_$(1)_$(2))/6_final.odb $(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef \
    $(call handoff_mode_sdc,$(1),$(2),$(3)) $(call HANDOFF_MACROS_$(2),$(1),$(4)) \
    $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
	$$(call handoff_session,$(1),$(2),sdc.tcl,sdc_$(3)_$(4),HANDOFF_DB=$$< HANDOFF_SPEF=$$(word 2,$$^) \
	    HANDOFF_CORNER=$(4) HANDOFF_MACRO_LIBS="$(call HANDOFF_MACROS_$(2),$(1),$(4))" \
	    HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$(1),$(2),$(3)) HANDOFF_SDC=$$@)
endef

# LANE VIEWS
# The lane's abstract and timing views are the ones that the top was built on.
# $(call handoff_lane_views,STATE)
define handoff_lane_views
$(HANDOFF)/$(1)/fde_lane/fde_lane.lef: $(HANDOFF_$(1)_fde_lane_views)/fde_lane.lef
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/fde_lane/fde_lane_%.lib: $(HANDOFF_$(1)_fde_lane_views)/fde_lane_%.lib
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# TOP VIEWS
# The top's abstract, with the keep-out left open for the chip's PLL, and its timing view
# at each corner, each in a session of its own.
# $(call handoff_top_views,STATE)
define handoff_top_views
$(HANDOFF)/$(1)/minke_fde/minke_fde.lef: $(HANDOFF_$(1)_minke_fde)/6_final.odb $(HANDOFF_SCRIPTS)/abstract.tcl \
    $(TOP_SCRIPTS)/geometry.tcl $(TOP_CONFIG)
	mkdir -p $$(dir $$@)
	$$(call handoff_session,$(1),minke_fde,abstract.tcl,abstract,HANDOFF_DB=$$< HANDOFF_LEF=$$@)

$(HANDOFF)/$(1)/minke_fde/minke_fde_%.lib: $(HANDOFF_$(1)_minke_fde)/6_final.odb $(HANDOFF)/$(1)/minke_fde/minke_fde_%.spef \
    $(HANDOFF)/$(1)/fde_lane/fde_lane_%.lib $(call handoff_mode_sdc,$(1),minke_fde,func) $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
	$$(call handoff_session,$(1),minke_fde,timing_model.tcl,timing_model_$$*,HANDOFF_DB=$$< \
	    HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_CORNER=$$* HANDOFF_MACRO_LIBS="$(call HANDOFF_MACROS_minke_fde,$(1),$$*)" \
	    HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$(1),minke_fde,func) HANDOFF_LIBRARY_NAME=minke_fde_$$* HANDOFF_LIB=$$@)
endef

$(foreach state,$(HANDOFF_STATES),\
  $(eval $(call handoff_lane_views,$(state)))\
  $(eval $(call handoff_top_views,$(state)))\
  $(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_level,$(state),$(level)))\
    $(foreach corner,$(HANDOFF_CORNERS),\
      $(eval $(call handoff_parasitics,$(state),$(level),$(corner)))\
      $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(state),$(level),$(mode),$(corner)))))))

# TARGETS
# $(call handoff_files,STATE)
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level)/$(level),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))))
# $(call handoff_sums,STATE)
handoff_sums = cd $(HANDOFF)/$(1) && sha256sum $(patsubst $(HANDOFF)/$(1)/%,%,$(call handoff_files,$(1))) > SHA256SUMS \
    && echo "Hand-off of the $(1) design in $(HANDOFF)/$(1):" && ls $(HANDOFF_LEVELS)

.PHONY: handoff handoff-frozen handoff-eco handoff-eco-views handoff-gated handoff-gated-views handoff-fast handoff-fast-views
.PHONY: handoff-spares handoff-spares-views handoff-metal handoff-metal-views
handoff: handoff-frozen handoff-eco handoff-gated handoff-fast handoff-spares handoff-metal

handoff-frozen: $(call handoff_files,frozen)
	$(call handoff_sums,frozen)

# The ECO's own targets run first, in a make of their own, so that the views are then
# judged against the ECO's finished results.
handoff-eco:
	$(if $(HANDOFF_ECO_TARGETS),$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(HANDOFF_ECO_TARGETS))
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff-eco-views

handoff-eco-views: $(call handoff_files,eco)
	$(call handoff_sums,eco)

# The gated levels of release 1.1 likewise.
handoff-gated:
	$(if $(HANDOFF_GATED_TARGETS),$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(HANDOFF_GATED_TARGETS))
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff-gated-views

handoff-gated-views: $(call handoff_files,gated)
	$(call handoff_sums,gated)

# The fast levels of release 1.2 likewise, their Liberty views at 1.25 GHz among them.
handoff-fast:
	$(if $(HANDOFF_FAST_TARGETS),$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(HANDOFF_FAST_TARGETS))
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff-fast-views

handoff-fast-views: $(call handoff_files,fast)
	$(call handoff_sums,fast)

# The spares levels of release 1.3 likewise, at 1.25 GHz as release 1.2.
handoff-spares:
	$(if $(HANDOFF_SPARES_TARGETS),$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(HANDOFF_SPARES_TARGETS))
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff-spares-views

handoff-spares-views: $(call handoff_files,spares)
	$(call handoff_sums,spares)

# The metal top of release 1.4 likewise, beside release 1.3's lane.
handoff-metal:
	$(if $(HANDOFF_METAL_TARGETS),$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(HANDOFF_METAL_TARGETS))
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile handoff-metal-views

handoff-metal-views: $(call handoff_files,metal)
	$(call handoff_sums,metal)
