# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails under M5 straps every 2.7 um for each net, which are the lane's supply
# pins and cross every SRAM. The drop is set by the rails between straps under the
# multipliers, not by the straps: at 5.4 um it read 4% there, at 2.7 um 1.6%. There are
# no M4 straps: pdngen drops the M2 to M5 via stacks of every rail within half a micron
# of one (PDN-0178), whether the strap lies over a rail of its own net or between rails.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.675
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAM VIAS
# The SRAMs' supply pins are M4 bars across their width, which the M5 straps cross. They
# are joined after the grid by their own vias (sram_vias.tcl), since pdngen's fill the
# whole bar.
