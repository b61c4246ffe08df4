# SPARE-TYPE SYNTHESIS
# The metal change's own logic, built from the spare types alone: every other cell of
# the libraries is barred.
# $(call spare_synthesis,VERILOG,LIBS,KEPT CELLS,NETLIST,LOG)
spare_synthesis = $(PINNED) $(GATESYN) --top metal_change $(foreach lib,$(2),--lib $(lib)) \
    $$(zcat -f $(2) | sed -n 's/^\s*cell\s*(\s*"\{0,1\}\([A-Za-z0-9_]*\).*/--dont-use \1/p' | sort -u \
        | grep -v $(foreach cell,$(3),-e ' $(cell)$$')) \
    --same-polarity -o $(4) $(1) > $(5) 2>&1
