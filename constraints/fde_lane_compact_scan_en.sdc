# The scan_en context of the compact lane. The top drives the enable to the lanes through
# its own buffer tree, which in flat timing of the compact top gives at least 146.6 ps of
# early input delay at the lane pins (u_lane3 at FF, the least of the four lanes at SS,
# TT and FF), so the lane's minimum input delay on scan_en is 140 ps in place of 0. With
# 0 the lane reads its scan_en hold at -15.1 ps at FF at its own boundary.
source [file join [file dirname [info script]] fde_lane_scan_en.sdc]

# SCAN ENABLE
set_input_delay {*}$outside -min 140.0 [get_ports scan_en]
