source $::env(MINKE_FDE_ROOT)/flow/spares/flops_on_tree.tcl
source $::env(MINKE_FDE_ROOT)/flow/minke_fde_gated/clock_repair.tcl

# SCAN OUTPUT MARGIN
# Through the lane's timing view the paths from the lanes' scan outputs to the top's
# scan_out ports read about 50 ps longer in flat timing than here, so they get
# TOP_SCAN_OUT_MARGIN more output delay, in the flow's constraints only, for the repair
# at global route. Sign-off reads the committed constraints.
set scan_outputs [get_ports {scan_out[*]}]
set scan_outputs [lsearch -all -inline -not -exact $scan_outputs [get_ports {scan_out[18]}]]
set_output_delay {*}[at_mean_arrival clk] -max [expr {400.0 + $::env(TOP_SCAN_OUT_MARGIN)}] $scan_outputs
puts "Scan outputs with [format %.1f $::env(TOP_SCAN_OUT_MARGIN)] ps more output delay: [llength $scan_outputs]"
