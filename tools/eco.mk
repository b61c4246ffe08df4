# ECO SYNTHESIS
# The frozen synthesis once more, writing its operator choices (SYNTHESIS_CHOICES), and a
# synthesis that builds the operators as those choices say (SYNTHESIS_LIKE, with
# SYNTH_LIKE naming the choices file). Both run the frozen script unchanged.
SYNTHESIS_CHOICES = $(PINNED) $(GATESYN) $(TOOLS_HOME)/synth_choices.tcl
SYNTHESIS_LIKE = $(PINNED) $(GATESYN) $(TOOLS_HOME)/synth_like.tcl
SYNTH_ECO_SCRIPT_FILES = $(SYNTH_SCRIPT_FILES) $(TOOLS_HOME)/eco.mk $(TOOLS_HOME)/synth_choices.tcl $(TOOLS_HOME)/synth_like.tcl
