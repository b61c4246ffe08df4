# The shift constraints with the scan enable timed as a port of its own, so that its paths
# into the flops and clock gates reach the timing views and flat timing. It reaches flops
# on both clocks, so it is budgeted against each, at the shift mode's 4 ns of the 10 ns
# period.
source [file join [file dirname [info script]] minke_fde_shift.sdc]

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 4000.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$register -max 4000.0 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0.0 -add_delay [get_ports scan_en]
