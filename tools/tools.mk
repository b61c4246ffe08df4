# TOOLS
# gatesyn synthesizes, laypnr places and routes (under the stock ORFS makefile),
# eqcheck proves equivalence and openroad draws the layout pictures.
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
TOOLS_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# THREADS
# Runs share the machine, so each is pinned to its own cores.
TOOL_THREADS ?= 8
TOOL_CPUS ?= 7-14
PINNED = taskset -c $(TOOL_CPUS)

# SYNTHESIS
# The script reads SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMETERS, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_SDC, SYNTH_DONT_USE, SYNTH_OUT, SYNTH_THREADS and, if set, SYNTH_MORE_EFFORT from
# the environment.
SYNTHESIS = $(PINNED) $(GATESYN) $(TOOLS_HOME)/synth.tcl
SYNTH_SCRIPT_FILES = $(TOOLS_HOME)/synth.tcl $(TOOLS_HOME)/tools.mk

# $(call reference,TOP,LIBS,OUTPUT,PARAMETERS,FILES,REMOVED_PORTS)
reference = $(PINNED) $(GATESYN) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) -o $(3) \
    $(foreach assignment,$(4),-G $(assignment)) $(foreach port,$(6),--remove-port $(port)) $(5)

# LAYOUT
LAYOUT_FLOW = $(PINNED) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)
# The tree builder spends skew on timing unless -max_skew bounds it, and -no_gate_clones
# keeps the RTL's clock gates as they are. The flow's CTS_ARGS replaces its defaults.
# $(call clock_tree_args,MAX_SKEW)
clock_tree_args = -max_skew $(1) -no_gate_clones

PICTURE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(OPENROAD) NUM_CORES=$(TOOL_THREADS)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so a job runs in
# the real folder, with its inputs one folder below. Scan holds scan_en low, and the
# scan outputs are off both designs.
# $(call equivalence_job,FOLDER,TOP,LIBS,CLOCKS,CONSTANTS,RESETS,RESET_CYCLES,WALL_SECONDS)
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'in/$(notdir $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(4))]"; \
	  $(if $(filter-out 1,$(words $(4))),echo "control_rule: off";) \
	  echo "constants: {$(5)}"; \
	  echo "reset: {$(6)}"; \
	  echo "reset_cycles: $(7)"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: $(8)"; } > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE = $(PINNED) $(EQCHECK) --config job.yaml

# TIMING SESSIONS
# The project's own timing scripts (flat timing across the levels) run in the layout tool.
# $(call timing_session,SCRIPT)
timing_session = $(PINNED) $(LAYPNR) -exit $(1)

# $(call equivalence_refuted,FOLDER): the job in FOLDER found a difference
equivalence_refuted = grep "Verdict: NOT-EQUIVALENT" $(1)/eqcheck.log

# $(call synthesis_summary,LOG): the cell count and clock estimate of a synthesis log
synthesis_summary = grep -h "FLOW-040" $(1) || true
