# SIMULATOR
# poppy compiles and runs at once, in four states, and exits 1 on $error or a failed
# assertion.
POPPY ?= poppy
SIM_THREADS ?= 4

# $(call simulate,FILE LIST,TOP,PLUSARGS,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# A netlist runs from X on the kit's cell models, with their timing paths and checks off.
NETLIST_SIM_OPTIONS = -nospecify
# $(call simulate_netlist,FILE LIST,TOP,PLUSARGS,LOG)
simulate_netlist = $(call simulate,$(1),$(2),$(NETLIST_SIM_OPTIONS) $(3),$(4))
