set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# SRAM SUPPLY VIAS
# The SRAMs' M4 supply bars are 96 nm tall, an even multiple of the M4 width, which the
# deck allows only where the bar itself is drawn. The top streams the lane without the
# SRAMs' pin shapes, so a via that fills the bar would stand alone as an illegal 96 nm
# pad there. Each M5 strap gets one bar via of its own, whose M4 pad is 72 nm tall and
# lies inside the bar. Straps that cross a bar's end get none, since the SRAM's signal
# pins lie 24 nm beyond that end.
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set pad_half [expr {round(0.036 * $micron)}]
set cut_half [expr {round(0.012 * $micron)}]
set end_clearance [expr {round(0.024 * $micron)}]
set strap_width [expr {round(0.216 * $micron)}]
set half_width [expr {$strap_width / 2}]

set via [odb::dbVia_create $block sram_bar_via]
odb::dbBox_create $via $m4 -$half_width -$pad_half $half_width $pad_half
odb::dbBox_create $via $v4 -$half_width -$cut_half $half_width $cut_half
odb::dbBox_create $via $m5 -$half_width -$pad_half $half_width $pad_half

proc strap_boxes {net layer width} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] != $width} {
                continue
            }
            lappend boxes $box
        }
    }
    return $boxes
}

set added 0
set skipped 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            continue
        }
        set swire [lindex [$net getSWires] 0]
        set straps [strap_boxes $net $m5 $strap_width]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $m4} {
                    continue
                }
                set bar [$geometry getBox]
                $transform apply $bar
                set low [expr {[$bar xMin] + $end_clearance}]
                set high [expr {[$bar xMax] - $end_clearance}]
                set y [expr {([$bar yMin] + [$bar yMax]) / 2}]
                foreach strap $straps {
                    if {[$strap yMin] > [$bar yMin] || [$strap yMax] < [$bar yMax]} {
                        continue
                    }
                    if {[$strap xMax] < [$bar xMin] || [$strap xMin] > [$bar xMax]} {
                        continue
                    }
                    if {[$strap xMin] < $low || [$strap xMax] > $high} {
                        incr skipped
                        continue
                    }
                    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
                    odb::dbSBox_create $swire $via $x $y STRIPE
                    incr added
                }
            }
        }
    }
}
utl::info FLW 830 "SRAM bar vias: $added placed, $skipped straps at a bar's end left without"
