source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps feed the top's own cells. M6 and M7 straps run over the whole die
# and reach the lanes' M5 supply pins, through which the lanes draw nine tenths of the
# current. Each lane's M5 pins are 2.7 um apart for each net, so the M6 straps, 5.4 um
# apart, cross every second one, and the M7 straps, also 5.4 um apart and 0.64 um wide
# (the widest that the kit allows), bring the current down to them every 5.4 um. The M8
# and M9 mesh spreads the current from the bump pads. Each net's M8 and M9 straps are a
# fifteenth of the bump pitch apart, so a 16 um pad covers four or five of its own net's
# M9 straps. They are 0.99 um wide, just below the width from which the kit asks 1 um of
# spacing. The keep-out halo is an obstruction on every layer, so every strap stops at it.
lassign $::env(TOP_BUMP_ORIGIN) bump_x bump_y
set mesh_pitch [expr {$::env(TOP_BUMP_PITCH) / 15.0}]
set mesh_width 0.99
set mesh_offset [expr {fmod($bump_x, $mesh_pitch)}]
# A hair under half the pitch, which the grid builder's rounding needs
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width - 0.002}]
set row_offset [expr {fmod($bump_y, $mesh_pitch) - $mesh_pitch / 4}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 2.124 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.64 -spacing 2.06 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $row_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# A lane's supply pins are its M5 straps, joined where the top's M6 straps cross them.
define_pdn_grid -name lanes -macro -cells [$::floorplan::lane_master getName] -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid lanes -layers {M5 M6}

# REFERENCE SRAMS
# The SRAMs' supply pins are M4 bars across their width, 16.7 um long and 96 nm tall. A
# macro grid lays M5 straps of each net every 1.08 um across them, so that each bar takes
# current from a via every 1.08 um, not every 5.4 um, and joins them to the M6 straps.
define_pdn_grid -name references -macro -cells [$::floorplan::reference_master getName] -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid references -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.27
add_pdn_connect -grid references -layers {M4 M5}
add_pdn_connect -grid references -layers {M5 M6}
