# The shift constraints with the scan enable timed as a port of its own, so that its paths
# into the flops and clock gates reach the timing views and flat timing. Its budget is
# the shift mode's, as for the scan inputs: the top takes 55% of the 10 ns period.
source [file join [file dirname [info script]] fde_lane_shift.sdc]

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $top_share [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
