# TAPS
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROWS WITHOUT TAPS
# The tap command leaves rows shorter than its window beside the SRAMs without a tap.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
        puts "Row [$row getName] has no tap"
    }
}
if {$bare > 0} {
    utl::error FLW 831 "$bare rows have no tap"
}
