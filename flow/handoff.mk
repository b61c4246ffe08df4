# HAND-OFF
# Views for chip integration, in build/handoff/STATE/LEVEL. The timing views, the
# clock-port constraints and the parasitics are those of the levels' sign-off runs, so the
# hand-off needs make signoff first.
HANDOFF = $(BUILD)/handoff
HANDOFF_SCRIPTS = $(ROOT)/flow/handoff
HANDOFF_STATES = frozen eco gated fast spares metal compact
HANDOFF_LEVELS = fde_lane minke_fde
HANDOFF_CORNERS = SS TT FF
HANDOFF_CONTEXTS = func shift scan_en

# SOURCES
# The sign-off level behind each state's lane and top. Release 1.4 changes the top in the
# metal alone and reuses release 1.3's lane.
HANDOFF_frozen_fde_lane = fde_lane
HANDOFF_frozen_minke_fde = minke_fde
HANDOFF_eco_fde_lane = fde_lane_eco
HANDOFF_eco_minke_fde = minke_fde_eco
HANDOFF_gated_fde_lane = fde_lane_gated
HANDOFF_gated_minke_fde = minke_fde_gated
HANDOFF_fast_fde_lane = fde_lane_fast
HANDOFF_fast_minke_fde = minke_fde_fast
HANDOFF_spares_fde_lane = fde_lane_spares
HANDOFF_spares_minke_fde = minke_fde_spares
HANDOFF_metal_fde_lane = fde_lane_spares
HANDOFF_metal_minke_fde = minke_fde_metal
HANDOFF_compact_fde_lane = fde_lane_compact
HANDOFF_compact_minke_fde = minke_fde_compact
# SESSIONS
# The top's own flow settings, with WORK_HOME moved to build/handoff/work, so that the
# sessions write nothing into the level's build folder. The fast levels' settings also
# load the SLVT cells, and the compact top's settings and lane set its geometry.
HANDOFF_FLOW = $(TOP_FLOW)
HANDOFF_FLOW_fast = $(TOP_FLOW) DESIGN_CONFIG=$(ROOT)/flow/minke_fde_fast/config.mk
HANDOFF_FLOW_spares = $(TOP_FLOW) DESIGN_CONFIG=$(ROOT)/flow/minke_fde_spares/config.mk
HANDOFF_FLOW_metal = $(HANDOFF_FLOW_spares)
HANDOFF_FLOW_compact = $(TOP_FLOW) DESIGN_CONFIG=$(ROOT)/flow/minke_fde_compact/config.mk \
    LANE_LEF=$(BUILD)/fde_lane_compact/views/fde_lane.lef LANE_LIB_SLOW=$(BUILD)/fde_lane_compact/views/fde_lane_SS.lib \
    LANE_LIB_FAST=$(BUILD)/fde_lane_compact/views/fde_lane_FF.lib

# $(call handoff_results,STATE,LEVEL)
handoff_results = $(BUILD)/$(HANDOFF_$(1)_$(2))/results/asap7/$(2)/base

# LAYOUT, NETLIST AND PARASITICS
# $(call handoff_level,STATE,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(call handoff_results,$(1),$(2))/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(call handoff_results,$(1),$(2))/6_final.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(BUILD)/signoff/$(HANDOFF_$(1)_$(2))/parasitics/%.spef
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# TIMING VIEWS AND CONSTRAINTS
# Each context's Liberty and clock-port constraints at each corner, from the level's
# sign-off extraction (flow/views.mk). The functional views keep their names.
# $(call handoff_timing,STATE,LEVEL,CONTEXT,CORNER)
define handoff_timing
$(HANDOFF)/$(1)/$(2)/$(notdir $(call views_lib,$(HANDOFF_$(1)_$(2)),$(3),$(4))): $(call views_lib,$(HANDOFF_$(1)_$(2)),$(3),$(4))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(call views_port_sdc,$(HANDOFF_$(1)_$(2)),$(3),$(4))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# ABSTRACTS
# The lane's abstract is the one that the top was built on. The top's leaves the keep-out
# open for the chip's PLL.
# $(call handoff_abstracts,STATE)
define handoff_abstracts
$(HANDOFF)/$(1)/fde_lane/fde_lane.lef: $(BUILD)/$(HANDOFF_$(1)_fde_lane)/views/fde_lane.lef
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/minke_fde/minke_fde.lef: $(call handoff_results,$(1),minke_fde)/6_final.odb $(HANDOFF_SCRIPTS)/abstract.tcl \
    $(TOP_SCRIPTS)/geometry.tcl $(TOP_CONFIG)
	mkdir -p $$(dir $$@)
	HANDOFF_DB=$$< HANDOFF_LEF=$$@ env -u FLOW_SCAN_EN_FREE $(or $(HANDOFF_FLOW_$(1)),$(HANDOFF_FLOW)) WORK_HOME=$(HANDOFF)/work/$(1)/minke_fde \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract > /dev/null \
	    || { tail -20 $(HANDOFF)/work/$(1)/minke_fde/logs/asap7/minke_fde/base/abstract.log; exit 1; }
endef

$(foreach state,$(HANDOFF_STATES),\
  $(eval $(call handoff_abstracts,$(state)))\
  $(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_level,$(state),$(level)))\
    $(foreach context,$(HANDOFF_CONTEXTS),$(foreach corner,$(HANDOFF_CORNERS),\
      $(eval $(call handoff_timing,$(state),$(level),$(context),$(corner)))))))

# TARGETS
# $(call handoff_files,STATE)
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level)/$(level),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef \
      $(foreach context,$(HANDOFF_CONTEXTS),$(patsubst $(level)%,%,$(notdir $(call views_lib,$(HANDOFF_$(1)_$(level)),$(context),$(corner)))) \
        _$(context)_$(corner).sdc))))
# $(call handoff_sums,STATE)
handoff_sums = cd $(HANDOFF)/$(1) && sha256sum $(patsubst $(HANDOFF)/$(1)/%,%,$(call handoff_files,$(1))) > SHA256SUMS \
    && echo "Hand-off of the $(1) design in $(HANDOFF)/$(1):" && ls $(HANDOFF_LEVELS)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_STATES))
handoff: $(addprefix handoff-,$(HANDOFF_STATES))
$(foreach state,$(HANDOFF_STATES),$(eval handoff-$(state): $$(call handoff_files,$(state)) ; $$(call handoff_sums,$(state))))
