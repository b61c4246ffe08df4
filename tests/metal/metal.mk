# RELEASE 1.4 TESTBENCH
# The metal testbench is the ECO'd testbench with metal/tb.patch, and runs at the clock
# period of metal/design.json, as the sign-off bench does.
METAL_DESIGN = $(ROOT)/metal/design.json
METAL_SIM_BUILD = $(BUILD)/metal/sim
METAL_FAST_SIM_BUILD = $(BUILD)/metal/fast_sim
METAL_NEW_RUNS = partial revision

# $(call metal_list,DESIGN FILE,PYTHON LIST)
metal_list = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join($(2)))")
METAL_RTL_FILES = $(call metal_list,$(METAL_DESIGN),d['files'])
METAL_BENCH_FILES = $(call metal_list,$(METAL_DESIGN),d['bench']['files'])
METAL_BENCH_RUNS = $(call metal_list,$(METAL_DESIGN),a.split('=', 1)[1] for a in d['bench']['plusargs'])
METAL_PERIOD = +period_ns=$(call metal_list,$(METAL_DESIGN),[str(d['clocks'][0]['period_ns'])])
RELEASE_13_RTL_FILES = $(call metal_list,$(ROOT)/fast/design.json,d['files'])

# $(call metal_run,FILE LIST,RUN,LOG): passes on a clean exit with BENCH PASS as the last line
metal_run = $(call simulate,$(1),minke_fde_tb,+test=$(2) $(METAL_PERIOD),$(3)); status=$$?; \
    [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "BENCH PASS" ]

.PHONY: metal-sim metal-newcases-fast metal-newcases-fast-case metal-function xprop-metal xprop-metal-case

# EVERY RUN ON THE PATCHED RTL
metal-sim: metal-rtl
	mkdir -p $(METAL_SIM_BUILD)
	printf '%s\n' $(SIM_MODELS) $(addprefix $(ROOT)/,$(METAL_RTL_FILES) $(METAL_BENCH_FILES)) > $(METAL_SIM_BUILD)/files.f
	@cd $(ROOT) && for run in $(METAL_BENCH_RUNS); do \
	  if $(call metal_run,$(METAL_SIM_BUILD)/files.f,$$run,$(METAL_SIM_BUILD)/$$run.log); then echo "pass $$run"; \
	  else echo "FAIL $$run (see build/metal/sim/$$run.log)"; failed=1; fi; \
	done; [ -z "$$failed" ]

# NEW RUNS ON RELEASE 1.3
# Release 1.3's RTL has no DEC_PARTIAL and answers SLVERR at 0x0024, so each new run must
# fail there, and on nothing else.
metal-newcases-fast: metal-rtl
	mkdir -p $(METAL_FAST_SIM_BUILD)
	printf '%s\n' $(SIM_MODELS) $(addprefix $(ROOT)/,$(RELEASE_13_RTL_FILES) $(METAL_BENCH_FILES)) > $(METAL_FAST_SIM_BUILD)/files.f
	@cd $(ROOT) && for run in $(METAL_NEW_RUNS); do \
	  $(call simulate,$(METAL_FAST_SIM_BUILD)/files.f,minke_fde_tb,+test=$$run $(METAL_PERIOD),$(METAL_FAST_SIM_BUILD)/$$run.log); \
	  echo $$? > $(METAL_FAST_SIM_BUILD)/$$run.status; \
	done
	python3 $(ROOT)/tests/metal/newcases_fast.py \
	    $(foreach run,$(METAL_NEW_RUNS),$(METAL_FAST_SIM_BUILD)/$(run).log=$(METAL_FAST_SIM_BUILD)/$(run).status)

# The judgement must fail on a run that fails for another reason as well.
metal-newcases-fast-case:
	! python3 $(ROOT)/tests/metal/newcases_fast.py \
	    $(ROOT)/tests/cases/metal_newcases_other.log=$(ROOT)/tests/cases/metal_newcases_other.status \
	    > $(BUILD)/metal_newcases_case.log
	grep -q "unexpected error: .*expected I" $(BUILD)/metal_newcases_case.log
	@echo "metal-newcases-fast: the judgement fails on the bad case, as it must"

# SIGN-OFF, FUNCTION
# Lock, design, bench, coverage and mutants of the patched RTL on the metal testbench.
metal-function: metal-rtl
	cd $(ROOT) && $(SIGNOFF) run signoff/minke_fde_metal.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/metal_function

# FOUR-STATE RESET CHECK
# The base check, which also reads STATUS after both resets and judges DEC_PARTIAL.
XPROP_METAL_TB = $(ROOT)/tests/xprop/minke_fde_metal_xprop_tb.sv
XPROP_METAL_BUILD = $(BUILD)/xprop_metal
XPROP_METAL_CASE_BUILD = $(BUILD)/xprop_metal_case

xprop-metal: metal-rtl
	mkdir -p $(XPROP_METAL_BUILD)
	printf '%s\n' $(SIM_MODELS) $(addprefix $(ROOT)/,$(METAL_RTL_FILES)) $(XPROP_METAL_TB) > $(XPROP_METAL_BUILD)/files.f
	$(call simulate,$(XPROP_METAL_BUILD)/files.f,minke_fde_metal_xprop_tb,,$(XPROP_METAL_BUILD)/xprop.log) \
	    || { tail -20 $(XPROP_METAL_BUILD)/xprop.log; exit 1; }
	grep -q '^XPROP PASS' $(XPROP_METAL_BUILD)/xprop.log
	@echo "xprop-metal: no control output and no STATUS[5] of the patched RTL is unknown after reset"

# The check must fail when DEC_PARTIAL loses its core reset.
xprop-metal-case: metal-rtl
	rm -rf $(XPROP_METAL_CASE_BUILD)
	mkdir -p $(XPROP_METAL_CASE_BUILD)
	cp -r $(BUILD)/metal/rtl $(XPROP_METAL_CASE_BUILD)/rtl
	cd $(XPROP_METAL_CASE_BUILD) && patch -p1 --no-backup-if-mismatch < $(ROOT)/tests/cases/xprop_metal_partial_no_reset.patch
	printf '%s\n' $(SIM_MODELS) $(patsubst build/metal/rtl/%,$(XPROP_METAL_CASE_BUILD)/rtl/%,$(METAL_RTL_FILES)) \
	    $(XPROP_METAL_TB) > $(XPROP_METAL_CASE_BUILD)/files.f
	! $(call simulate,$(XPROP_METAL_CASE_BUILD)/files.f,minke_fde_metal_xprop_tb,,$(XPROP_METAL_CASE_BUILD)/xprop.log)
	grep -q '^XPROP FAIL: .* STATUS reads' $(XPROP_METAL_CASE_BUILD)/xprop.log
	grep -q '^STATUS\[5\] reads x' $(XPROP_METAL_CASE_BUILD)/xprop.log
	@echo "xprop-metal: the check fails on the bad case, as it must"
