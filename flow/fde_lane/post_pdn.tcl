source $::env(LANE_FLOW_SCRIPTS)/sram_vias.tcl
source $::env(LANE_FLOW_SCRIPTS)/pins.tcl
