# ECO COPIES
# The frozen RTL and testbench are never edited. The ECO'd design is a copy of each folder
# under build/eco with its patch from eco/ applied, and eco/design.json and eco/fde_lane.json
# name those copies. A copy is made again whenever the digest of its folder and patch changes.
ECO_BUILD = $(BUILD)/eco
ECO_COPY_KEYS = $(ECO_BUILD)/keys

# $(call eco_copy,FOLDER)
define eco_copy
$(ECO_COPY_KEYS)/$(1).key: FORCE
	@mkdir -p $(ECO_COPY_KEYS)
	@cd $(ROOT) && sha256sum $$$$(find $(1) -type f | sort) eco/$(1).patch > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ECO copy of $(1) is out of date"; fi

$(ECO_BUILD)/$(1).done: $(ECO_COPY_KEYS)/$(1).key
	rm -rf $(ECO_BUILD)/$(1) $$@
	cp -r $(ROOT)/$(1) $(ECO_BUILD)/$(1)
	cd $(ECO_BUILD) && patch -p1 --batch --no-backup-if-mismatch < $(ROOT)/eco/$(1).patch
	touch $$@
endef
$(eval $(call eco_copy,rtl))
$(eval $(call eco_copy,tb))

.PHONY: eco-rtl eco-sim eco-deepfade eco-deepfade-frozen
eco-rtl: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done

# FILE LISTS
# $(call eco_list,DESIGN,PYTHON LIST)
eco_list = $(shell python3 -c "import json; d = json.load(open('$(ROOT)/$(1)')); print(' '.join($(2)))")
ECO_RTL_FILES = $(call eco_list,eco/design.json,d['files'])
ECO_BENCH_FILES = $(call eco_list,eco/design.json,d['bench']['files'])
ECO_BENCH_RUNS = $(call eco_list,eco/design.json,a.split('=', 1)[1] for a in d['bench']['plusargs'])
FROZEN_RTL_FILES = $(call design_list,d['files'])

$(ECO_BUILD)/sim/files.f: $(ROOT)/eco/design.json eco-rtl
	mkdir -p $(dir $@)
	printf '%s\n' $(SIM_MODELS) $(addprefix $(ROOT)/,$(ECO_RTL_FILES) $(ECO_BENCH_FILES)) > $@

# The ECO'd testbench on the frozen RTL
$(ECO_BUILD)/frozen/files.f: $(ROOT)/design.json $(ROOT)/eco/design.json eco-rtl
	mkdir -p $(dir $@)
	printf '%s\n' $(SIM_MODELS) $(addprefix $(ROOT)/,$(FROZEN_RTL_FILES) $(ECO_BENCH_FILES)) > $@

# TESTBENCH ON THE ECO'D COPY
# $(call eco_run,FILE LIST,RUN,LOG): passes on a clean exit with BENCH PASS as the last line
eco_run = $(call simulate,$(1),minke_fde_tb,+test=$(2),$(3)); status=$$?; \
    [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "BENCH PASS" ]

eco-sim: $(ECO_BUILD)/sim/files.f
	@cd $(ROOT) && for run in $(ECO_BENCH_RUNS); do \
	  if $(call eco_run,$<,$$run,$(ECO_BUILD)/sim/$$run.log); then echo "pass $$run"; \
	  else echo "FAIL $$run (see build/eco/sim/$$run.log)"; failed=1; fi; \
	done; [ -z "$$failed" ]

# DEEP FADES
eco-deepfade: $(ECO_BUILD)/sim/files.f
	@cd $(ROOT) && $(call eco_run,$<,deepfade,$(ECO_BUILD)/sim/deepfade.log) \
	    || { tail -5 $(ECO_BUILD)/sim/deepfade.log; exit 1; }
	@grep '^deepfade:' $(ECO_BUILD)/sim/deepfade.log
	@echo "deepfade: passes on the ECO'd RTL"

# The frozen RTL has no floor and wraps where the ECO'd one saturates, so the same run must
# fail there on the equalized bins and on nothing else.
eco-deepfade-frozen: $(ECO_BUILD)/frozen/files.f
	@cd $(ROOT) && ! { $(call eco_run,$<,deepfade,$(ECO_BUILD)/frozen/deepfade.log); }
	@grep '^deepfade:' $(ECO_BUILD)/frozen/deepfade.log
	@test "$$(tail -1 $(ECO_BUILD)/frozen/deepfade.log)" = "BENCH FAIL"
	@echo "$$(grep -c 'expected I' $(ECO_BUILD)/frozen/deepfade.log) output beats differ on the frozen RTL"
	@! grep -i 'error' $(ECO_BUILD)/frozen/deepfade.log | grep -v -e 'expected I' -e '^test deepfade:' | grep -m5 .
	@echo "deepfade: fails on the frozen RTL, as it must"
