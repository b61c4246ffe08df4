# TIMING VIEWS FROM SIGN-OFF'S EXTRACTION
# Each level's Liberty and clock-port constraints, for each context and corner, written
# after the level's sign-off run from its routed database and sign-off's parasitics, in
# build/LEVEL/signoff_views. The layout flows keep reading the views in build/LEVEL/views,
# which the flow's own extraction gave, so that every released layout rebuilds as it was.
VIEWS_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_CONTEXTS = func shift scan_en
VIEWS_CORNERS = SS TT FF
VIEWS_LANES = fde_lane fde_lane_eco fde_lane_gated fde_lane_fast fde_lane_spares fde_lane_compact
VIEWS_TOPS = minke_fde minke_fde_eco minke_fde_gated minke_fde_fast minke_fde_spares minke_fde_metal minke_fde_compact
VIEWS_KEYS = $(BUILD)/views_keys

# The lane that each top holds, and the levels whose functional constraints are the fast
# grade's.
VIEWS_LANE_minke_fde = fde_lane
VIEWS_LANE_minke_fde_eco = fde_lane_eco
VIEWS_LANE_minke_fde_gated = fde_lane_gated
VIEWS_LANE_minke_fde_fast = fde_lane_fast
VIEWS_LANE_minke_fde_spares = fde_lane_spares
VIEWS_LANE_minke_fde_metal = fde_lane_spares
VIEWS_LANE_minke_fde_compact = fde_lane_compact
# The compact lane's scan_en context states the minimum enable delay that its top gives.
VIEWS_SDC_fde_lane_compact_scan_en = $(ROOT)/constraints/fde_lane_compact_scan_en.sdc
VIEWS_FAST = fde_lane_fast fde_lane_spares minke_fde_fast minke_fde_spares minke_fde_metal

# A level may name its own constraints for a context (VIEWS_SDC_LEVEL_CONTEXT).
# $(call views_module,LEVEL), $(call views_sdc,LEVEL,CONTEXT)
views_module = $(if $(filter fde_lane%,$(1)),fde_lane,minke_fde)
views_sdc = $(or $(VIEWS_SDC_$(1)_$(2)),$(ROOT)/constraints/$(call views_module,$(1))_$(if $(and $(filter func,$(2)),$(filter $(1),$(VIEWS_FAST))),fast_)$(2).sdc)
views_folder = $(BUILD)/$(1)/signoff_views
views_db = $(BUILD)/$(1)/results/asap7/$(call views_module,$(1))/base/6_final.odb
views_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
# The functional view keeps the name that the hand-off and the top's sign-off give it. Each
# view's unscaled model (.nominal, below) stays beside it for the top's own model.
# $(call views_lib,LEVEL,CONTEXT,CORNER), $(call views_port_sdc,LEVEL,CONTEXT,CORNER)
views_lib = $(call views_folder,$(1))/$(call views_module,$(1))_$(if $(filter-out func,$(2)),$(2)_)$(3).lib
views_port_sdc = $(call views_folder,$(1))/$(call views_module,$(1))_$(2)_$(3).sdc

# CELL LIBRARIES
# The kit's cells at each corner in every threshold flavour. OpenSTA passes no clock edge
# through an integrated clock gate whose enable or test enable is held at 1, as it is in
# shift, so the sequential libraries are read from a run-time copy without the condition
# on the gate's clock arc.
VIEWS_LIBERTY = $(BUILD)/liberty
views_cells = $(foreach vt,LVT RVT SLVT,$(VIEWS_KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEWS_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(VIEWS_KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEWS_KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VIEWS_SRAMS = $(VIEWS_KIT)/fakeram_256x128.lib $(VIEWS_KIT)/fakeram7_256x32.lib

$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(VIEWS_KIT)/asap7sc7p5t_SEQ_%_nldm_220123.lib
	mkdir -p $(dir $@)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@
	[ "$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@)" -eq 0 ] && [ "$$(wc -l < $@)" -eq "$$(wc -l < $<)" ]

# The key hashes the layout and the sign-off extraction without naming them as
# prerequisites, so that make never reaches into the layout flows from here: a view is
# written from what the level's build and sign-off run left, and a missing file stops it.
# $(call views_key,NAME,HASHED FILES,PREREQUISITES)
define views_key
$(VIEWS_KEYS)/$(1).key: $(3) FORCE
	@mkdir -p $(VIEWS_KEYS)
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call views_session,LEVEL,CONTEXT,CORNER,SCRIPT,LOG,SETTINGS)
views_session = mkdir -p $(call views_folder,$(1)) && VIEW_CORNER=$(3) VIEW_CELL_LIBS="$(call views_cells,$(3))" \
    VIEW_MACRO_LIBS="$(VIEWS_SRAMS) $(if $(filter minke_fde%,$(1)),$(call views_lib,$(VIEWS_LANE_$(1)),$(2),$(3)).nominal)" \
    VIEW_DB=$(call views_db,$(1)) VIEW_SPEF=$(call views_spef,$(1),$(3)) VIEW_SDC=$(call views_sdc,$(1),$(2)) $(6) \
    $(call timing_session,$(ROOT)/flow/views/$(4)) > $(call views_folder,$(1))/$(5).log 2>&1 \
    || { tail -20 $(call views_folder,$(1))/$(5).log; exit 1; }

# Each input pin's early capacitance is set to the load that gives the constraints' driving
# cell its delay on the routed net, in the view and in its unscaled model.
# $(call views_capacitance,VIEW,CORNER,LOG)
views_capacitance = python3 $(ROOT)/scripts/view_capacitance.py --drives $(1).drives --libraries $(call views_cells,$(2)) \
    -- $(1) $(1).nominal > $(3) 2>&1 || { tail -5 $(3); exit 1; }

# $(call views_level,LEVEL,CONTEXT,CORNER)
define views_level
$(eval $(call views_key,$(1)_$(2)_$(3),$(call views_db,$(1)) $(call views_spef,$(1),$(3)),$(call views_sdc,$(1),$(2)) \
    $(call views_sdc,$(1),shift) $(ROOT)/flow/views/session.tcl $(ROOT)/flow/views/liberty.tcl \
    $(ROOT)/flow/views/constraints.tcl $(ROOT)/scripts/view_capacitance.py \
    $(if $(filter minke_fde%,$(1)),$(call views_lib,$(VIEWS_LANE_$(1)),$(2),$(3)))))
$(call views_lib,$(1),$(2),$(3)) $(call views_port_sdc,$(1),$(2),$(3)) &: $(VIEWS_KEYS)/$(1)_$(2)_$(3).key \
    | $(filter $(VIEWS_LIBERTY)/%,$(call views_cells,$(3)))
	$$(call views_session,$(1),$(2),$(3),constraints.tcl,constraints_$(2)_$(3),VIEW_PORT_SDC=$(call views_port_sdc,$(1),$(2),$(3)))
	$$(call views_session,$(1),$(2),$(3),liberty.tcl,liberty_$(2)_$(3),VIEW_LIB=$(call views_lib,$(1),$(2),$(3)) \
	    VIEW_LIBRARY_NAME=$(basename $(notdir $(call views_lib,$(1),$(2),$(3)))))
	$$(call views_capacitance,$(call views_lib,$(1),$(2),$(3)),$(3),$(call views_folder,$(1))/capacitance_$(2)_$(3).log)
endef
$(foreach level,$(VIEWS_LANES) $(VIEWS_TOPS),$(foreach context,$(VIEWS_CONTEXTS),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_level,$(level),$(context),$(corner))))))

# $(call views_files,LEVEL)
views_files = $(foreach context,$(VIEWS_CONTEXTS),$(foreach corner,$(VIEWS_CORNERS),\
    $(call views_lib,$(1),$(context),$(corner)) $(call views_port_sdc,$(1),$(context),$(corner))))
.PHONY: $(addprefix views-,$(VIEWS_LANES) $(VIEWS_TOPS))
$(foreach level,$(VIEWS_LANES) $(VIEWS_TOPS),$(eval views-$(level): $(call views_files,$(level))))

# SIGN-OFF OF THE TOPS ON THE CORRECTED LANE VIEWS
# Each top's sign-off configuration reads its lane's views from build/LANE/signoff_views.
signoff-minke_fde: $(call views_files,fde_lane)
signoff-minke_fde_eco: $(call views_files,fde_lane_eco)
signoff-minke_fde_gated: $(call views_files,fde_lane_gated)
signoff-minke_fde_fast: $(call views_files,fde_lane_fast)
signoff-minke_fde_spares signoff-minke_fde_metal: $(call views_files,fde_lane_spares)
signoff-minke_fde_compact: $(call views_files,fde_lane_compact)

# VIEW CHECK
# Each lane's views in the top that holds it and at its own boundary, and each top's views
# at its boundary, against timing of the layouts from sign-off's netlists and extractions,
# in every context at SS, TT and FF. A miss whose key stands in signoff/pending is open.
VIEWS_CHECK = $(BUILD)/views_check
views_check = python3 $(ROOT)/scripts/views_check.py --build $(BUILD) --kit $(VIEWS_KIT) --liberty $(VIEWS_LIBERTY) \
    --timer "$(call timing_session,)" --jobs $(TOOL_THREADS) --pending $(ROOT)/signoff/pending
VIEWS_CELLS_ALL = $(foreach corner,$(VIEWS_CORNERS),$(filter $(VIEWS_LIBERTY)/%,$(call views_cells,$(corner))))

.PHONY: views-check $(addprefix views-check-,$(VIEWS_LANES) $(VIEWS_TOPS))
$(addprefix views-check-,$(VIEWS_TOPS)): views-check-%: | $(VIEWS_CELLS_ALL)
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile views-$* views-$(VIEWS_LANE_$*)
	mkdir -p $(VIEWS_CHECK)
	$(views_check) top --name $* --lane $(VIEWS_LANE_$*) \
	    $(foreach context,$(VIEWS_CONTEXTS),--lane-sdc $(context)=$(call views_sdc,$(VIEWS_LANE_$*),$(context))) \
	    --out $(VIEWS_CHECK)/$* > $(VIEWS_CHECK)/$*.log 2>&1 || { tail -5 $(VIEWS_CHECK)/$*.log; exit 1; }
	tail -1 $(VIEWS_CHECK)/$*.log

$(addprefix views-check-,$(VIEWS_LANES)): views-check-%: | $(VIEWS_CELLS_ALL)
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile views-$*
	mkdir -p $(VIEWS_CHECK)
	$(views_check) level --name $* --module fde_lane --views $(call views_folder,$*) \
	    --netlist $(BUILD)/signoff/$*/layout/final.v --spef $(BUILD)/signoff/$*/parasitics \
	    --out $(VIEWS_CHECK)/$* > $(VIEWS_CHECK)/$*.log 2>&1 || { tail -5 $(VIEWS_CHECK)/$*.log; exit 1; }
	tail -1 $(VIEWS_CHECK)/$*.log

views-check: $(addprefix views-check-,$(VIEWS_LANES) $(VIEWS_TOPS))

# VIEWS OF THE PLACED LANE, IN CI
# The lane's views at the slow corner in every context, written from its placed database
# with estimated parasitics and ideal clocks, and judged at the lane's own boundary against
# the placed lane under the same clock-port constraints. The check must fail on a view
# whose late table of the edge that sets an output's worst setup slack is 20 ps faster, and
# on one without an input's setup arcs.
VIEWS_PLACED = $(FDE_LANE_BUILD)/placed_signoff_views
VIEWS_PLACED_DB = $(LANE_RESULTS)/3_5_place_dp.odb
# $(call views_placed_session,CONTEXT,SCRIPT,LOG,SETTINGS)
views_placed_session = mkdir -p $(VIEWS_PLACED) && VIEW_CORNER=SS VIEW_CELL_LIBS="$(call views_cells,SS)" \
    VIEW_MACRO_LIBS="$(VIEWS_SRAMS)" VIEW_DB=$(VIEWS_PLACED_DB) VIEW_SPEF= VIEW_SDC=$(call views_sdc,fde_lane,$(1)) $(4) \
    $(call timing_session,$(ROOT)/flow/views/$(2)) > $(VIEWS_PLACED)/$(3).log 2>&1 || { tail -20 $(VIEWS_PLACED)/$(3).log; exit 1; }
# $(call views_placed,CONTEXT)
define views_placed
$(VIEWS_PLACED)/$(notdir $(call views_lib,fde_lane,$(1),SS)) $(VIEWS_PLACED)/fde_lane_$(1)_SS.sdc &: $(VIEWS_PLACED_DB) \
    $(call views_sdc,fde_lane,$(1)) $(call views_sdc,fde_lane,shift) $(ROOT)/flow/views/session.tcl $(ROOT)/flow/views/liberty.tcl \
    $(ROOT)/flow/views/constraints.tcl $(ROOT)/scripts/view_capacitance.py | $(filter $(VIEWS_LIBERTY)/%,$(call views_cells,SS))
	$$(call views_placed_session,$(1),constraints.tcl,constraints_$(1),VIEW_PORT_SDC=$(VIEWS_PLACED)/fde_lane_$(1)_SS.sdc)
	$$(call views_placed_session,$(1),liberty.tcl,liberty_$(1),VIEW_LIB=$(VIEWS_PLACED)/$(notdir $(call views_lib,fde_lane,$(1),SS)) \
	    VIEW_LIBRARY_NAME=$(basename $(notdir $(call views_lib,fde_lane,$(1),SS))))
	$$(call views_capacitance,$(VIEWS_PLACED)/$(notdir $(call views_lib,fde_lane,$(1),SS)),SS,$(VIEWS_PLACED)/capacitance_$(1).log)
endef
$(foreach context,$(VIEWS_CONTEXTS),$(eval $(call views_placed,$(context))))
VIEWS_PLACED_FILES = $(foreach context,$(VIEWS_CONTEXTS),$(VIEWS_PLACED)/$(notdir $(call views_lib,fde_lane,$(context),SS)) \
    $(VIEWS_PLACED)/fde_lane_$(context)_SS.sdc)
VIEWS_PLACED_CHECK = $(VIEWS_CHECK)/fde_lane_placed
# $(call views_placed_check,FOLDER,OUT,CONTEXTS)
views_placed_check = $(views_check) level --name fde_lane_placed --module fde_lane --views $(1) --db $(VIEWS_PLACED_DB) \
    --tree 0 --corners SS --contexts $(3) --out $(2) > $(2).log 2>&1

.PHONY: views-check-placed views-check-placed-cases
views-check-placed: $(VIEWS_PLACED_FILES)
	mkdir -p $(VIEWS_CHECK)
	$(call views_placed_check,$(VIEWS_PLACED),$(VIEWS_PLACED_CHECK),$(VIEWS_CONTEXTS)) || { tail -5 $(VIEWS_PLACED_CHECK).log; exit 1; }
	tail -1 $(VIEWS_PLACED_CHECK).log

views-check-placed-cases: views-check-placed
	rm -rf $(VIEWS_CHECK)/placed_faster $(VIEWS_CHECK)/placed_no_setup
	mkdir -p $(VIEWS_CHECK)/placed_faster/views $(VIEWS_CHECK)/placed_no_setup/views
	cp $(VIEWS_PLACED_FILES) $(VIEWS_CHECK)/placed_faster/views/
	cp $(VIEWS_PLACED_FILES) $(VIEWS_CHECK)/placed_no_setup/views/
	python3 $(ROOT)/tests/cases/views_bad.py faster --lib $(VIEWS_PLACED)/fde_lane_SS.lib \
	    --session $(VIEWS_PLACED_CHECK)/sessions/single_func_SS.tsv --out $(VIEWS_CHECK)/placed_faster/views/fde_lane_SS.lib \
	    > $(VIEWS_CHECK)/placed_faster/case.txt
	python3 $(ROOT)/tests/cases/views_bad.py no-setup --lib $(VIEWS_PLACED)/fde_lane_SS.lib \
	    --session $(VIEWS_PLACED_CHECK)/sessions/single_func_SS.tsv --out $(VIEWS_CHECK)/placed_no_setup/views/fde_lane_SS.lib \
	    > $(VIEWS_CHECK)/placed_no_setup/case.txt
	! $(call views_placed_check,$(VIEWS_CHECK)/placed_faster/views,$(VIEWS_CHECK)/placed_faster/check,func)
	port=$$(cut -d: -f1 $(VIEWS_CHECK)/placed_faster/case.txt); \
	  grep -F "FAIL (views-level-slack) fde_lane_placed func view SS: $$port setup_" $(VIEWS_CHECK)/placed_faster/check.log | grep -q "optimistic"
	! $(call views_placed_check,$(VIEWS_CHECK)/placed_no_setup/views,$(VIEWS_CHECK)/placed_no_setup/check,func)
	port=$$(cut -d: -f1 $(VIEWS_CHECK)/placed_no_setup/case.txt); \
	  grep -qF "FAIL (views-level-slack) fde_lane_placed func view SS: $$port setup_rise is constrained flat" $(VIEWS_CHECK)/placed_no_setup/check.log
	@echo "views check: fails on a faster late table ($$(cat $(VIEWS_CHECK)/placed_faster/case.txt)) and on an input without setup arcs ($$(cat $(VIEWS_CHECK)/placed_no_setup/case.txt)), as it must"
