# SIMULATOR
# poppy compiles and runs at once, in four states, and exits 1 on $error or a failed
# assertion.
POPPY ?= poppy
SIM_THREADS ?= 4

# $(call simulate,FILE LIST,TOP,PLUSARGS,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1
