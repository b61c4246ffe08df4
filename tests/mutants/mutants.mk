# DELIBERATE BUGS
# A run that is still going after MUTANT_RUN_SECONDS counts as a hang, which catches a bug
# as a failing run does.
MUTANT_DIR = $(ROOT)/tests/mutants
MUTANT_BUILD = $(BUILD)/mutants-sim
MUTANT_JOBS = 4
MUTANT_RUN_SECONDS = 120
MUTANT_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))

mutant_names = $(sort $(basename $(notdir $(wildcard $(MUTANT_DIR)/*.patch))))
mutant_verdicts = $(foreach name,$(mutant_names),$(MUTANT_BUILD)/$(name)/verdict)

# $(call mutant_files,RTL FOLDER,FILE LIST)
mutant_files = printf '%s\n' $(SIM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) $(addprefix $(ROOT)/,$(BENCH_FILES)) > $(2)

# $(call mutant_run,FILE LIST,RUN,LOG)
# Exit 0 when the run passes as `make sim` judges it, 1 when it fails, 2 when it hangs,
# and 3 when the testbench never started.
mutant_run = timeout --kill-after=10 $(MUTANT_RUN_SECONDS) $(call simulate,$(1),minke_fde_tb,+test=$(2),$(3)); \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "BENCH PASS" ]; then result=0; \
  elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then result=2; \
  elif grep -q '\[edge \|^BENCH FAIL' $(3); then result=1; \
  else result=3; fi

.PHONY: mutants-sim mutants-sim-unpatched mutants-sim-each mutants-sim-case

mutants-sim:
	@rm -rf $(MUTANT_BUILD)
	@[ -n "$(mutant_names)" ] || { echo "mutants-sim: no patch in $(MUTANT_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) mutants-sim-unpatched
	@$(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) -j $(MUTANT_JOBS) mutants-sim-each
	@cat $(mutant_verdicts)
	@caught=$$(cat $(mutant_verdicts) | grep -c ' caught by '); \
	echo "mutants-sim: $$caught of $(words $(mutant_names)) deliberate bugs caught"; \
	[ $$caught -eq $(words $(mutant_names)) ]

# UNPATCHED RTL
# Every run must pass before a failing run can mean anything.
mutants-sim-unpatched:
	@mkdir -p $(MUTANT_BUILD)/unpatched
	@$(call mutant_files,$(ROOT),$(MUTANT_BUILD)/unpatched/files.f)
	@cd $(ROOT) && for run in $(BENCH_RUNS); do \
	  $(call mutant_run,$(MUTANT_BUILD)/unpatched/files.f,$$run,$(MUTANT_BUILD)/unpatched/$$run.log); \
	  if [ $$result -ne 0 ]; then echo "unpatched RTL FAILS $$run (see $(MUTANT_BUILD)/unpatched/$$run.log)"; exit 1; fi; \
	done; echo "unpatched RTL passes $(words $(BENCH_RUNS)) runs"

# PATCHED COPIES
mutants-sim-each: $(mutant_verdicts)

$(MUTANT_BUILD)/%/verdict: $(MUTANT_DIR)/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(ROOT)/rtl $(@D)/rtl
	@$(call mutant_files,$(@D),$(@D)/files.f)
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(@D) < $< > $(@D)/patch.log 2>&1; then \
	  echo "$* does not apply (see $(@D)/patch.log)" > $@; exit 0; fi; \
	cd $(ROOT) && verdict="$* survived"; for run in $(BENCH_RUNS); do \
	  $(call mutant_run,$(@D)/files.f,$$run,$(@D)/$$run.log); \
	  if [ $$result -eq 1 ]; then verdict="$* caught by $$run"; break; fi; \
	  if [ $$result -eq 2 ]; then verdict="$* caught by $$run (hang)"; break; fi; \
	  if [ $$result -eq 3 ]; then verdict="$* does not build (see $(@D)/$$run.log)"; break; fi; \
	done; echo "$$verdict" > $@

# BAD CASES
# The check must fail on a patch that changes nothing and on a patch that does not apply.
mutants-sim-case:
	! $(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) mutants-sim MUTANT_DIR=$(ROOT)/tests/mutants/cases MUTANT_BUILD=$(BUILD)/mutants-sim-case > $(BUILD)/mutants-sim-case.log 2>&1
	grep -qx 'neutral_operand_order survived' $(BUILD)/mutants-sim-case.log
	grep -q '^stale_context does not apply' $(BUILD)/mutants-sim-case.log
	@echo "mutants-sim: the check fails on the bad cases, as it must"
