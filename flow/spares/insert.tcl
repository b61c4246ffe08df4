# SPARE CELLS
# Clusters of spare cells go onto the globally placed level, before the placement repair
# and the clock tree, so that a later logic fix can be made in the metal and via layers
# alone. Each cluster holds every type of SPARE_CELLS. Cluster sites start from a
# staggered grid over the core, whose row pitch is the reach aim and whose column pitch
# is twice that, so that no point of an open core is further than the aim from a site
# (Manhattan). Sites on a macro or a blockage move to the nearest free place or are
# dropped, sites that serve no placed cell are dropped, and sites are then added until
# every placed cell is within its aim of one. Cells of the groups in SPARE_DENSE_GROUPS
# have the shorter SPARE_DENSE_REACH, which makes the pool denser there.

# The flow sources this inside a procedure, so what the procedures below share is global.
global block core micron rows row_height blocked cluster_width cluster_rows step_x step_y reach demand bin
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
    return [expr {round($value * $::micron)}]
}
set reach [um $::env(SPARE_REACH)]
set dense_reach $reach
set dense_groups [env_var_or_empty SPARE_DENSE_GROUPS]
if {$dense_groups ne ""} {
    set dense_reach [um $::env(SPARE_DENSE_REACH)]
}
set bin [um 2.0]
set step_x [um 2.0]

# ROWS
# Row boxes by row index, for the free-place test.
set rows {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend rows [expr {([$box yMin] - [$core yMin]) / $row_height}] \
        [list [$box xMin] [$box xMax] [$row getOrient]]
}
set step_y [expr {8 * $row_height}]

# BLOCKED AREAS
# Macros with their halos, and placement blockages.
set halo [um 1.0]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLUSTER CONTENT
# One entry a type: name, master, count and the tie cell type that holds its inputs.
set content {}
set cluster_width 0
foreach {type master_name count tie} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "no spare cell master $master_name"
    }
    lappend content $type $master $count $tie
    set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
}
# A cluster stands in SPARE_CLUSTER_ROWS rows, or in two or three times as many where a
# narrow strip has no room for it.
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
proc row_width {rows} {
    expr {$::cluster_width / $rows + [um 0.5]}
}

proc in_row {x y} {
    set index [expr {($y - [$::core yMin]) / $::row_height}]
    if {![dict exists $::rows $index]} {
        return 0
    }
    foreach span [dict get $::rows $index] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc is_blocked {x y} {
    foreach box $::blocked {
        if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
            return 1
        }
    }
    return 0
}

# A footprint is free when its corners and centre lie in rows and outside every blocked
# area. A site is free when one of the cluster's footprints is, and gives its rows.
proc footprint_free {x y rows} {
    set half_width [expr {[row_width $rows] / 2}]
    set half_height [expr {($rows * $::row_height) / 2}]
    foreach dx [list [expr {-$half_width}] 0 $half_width] {
        foreach dy [list [expr {-$half_height}] 0 [expr {$half_height - 1}]] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![in_row $px $py] || [is_blocked $px $py]} {
                return 0
            }
        }
    }
    return 1
}
proc is_free {x y} {
    foreach rows [list $::cluster_rows [expr {2 * $::cluster_rows}] [expr {3 * $::cluster_rows}]] {
        if {[footprint_free $x $y $rows]} {
            return $rows
        }
    }
    return 0
}

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# PLACED CELLS
# Every placed standard cell, fill, decap and taps left out, counted in bins of 2 um.
# A bin takes the shortest aim of its cells. The legalizer moves a cell that global
# placement left on a macro to the macro's edge, so such a cell is not counted.
set demand {}
set placed 0
set on_macros 0
proc add_demand {x y aim} {
    global demand core bin
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {![dict exists $demand $key] || [dict get $demand $key] > $aim} {
        dict set demand $key $aim
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr placed
    if {[is_blocked $x $y]} {
        incr on_macros
        continue
    }
    set aim $reach
    set group [$inst getGroup]
    if {$group ne "NULL" && [lsearch -exact $dense_groups [$group getName]] >= 0} {
        set aim $dense_reach
    }
    add_demand $x $y $aim
}

# MACRO PINS
# The tree's leaf buffers and the hold buffers of a macro's inputs come later and stand
# at its pins, so each connected signal pin of a macro counts as a placed cell.
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            add_demand $x $y $reach
            incr macro_pins
        }
    }
}
# CHANNELS
# Repair strings buffers along the channels and margins between macros, where global
# placement may have left no cell, as at the top. So every free bin of a strip narrower
# than SPARE_CHANNEL_WIDTH, between macros, blockages or the core's edge, counts too.
proc free_run {x y dx dy limit} {
    global bin
    set run 0
    while {$run < $limit} {
        set x [expr {$x + $dx * $bin}]
        set y [expr {$y + $dy * $bin}]
        if {![in_row $x $y] || [is_blocked $x $y]} {
            break
        }
        incr run $bin
    }
    return $run
}
set channel_bins 0
if {[env_var_or_empty SPARE_CHANNEL_WIDTH] ne ""} {
    set width [um $::env(SPARE_CHANNEL_WIDTH)]
    for {set x [expr {[$core xMin] + $bin / 2}]} {$x < [$core xMax]} {incr x $bin} {
        for {set y [expr {[$core yMin] + $bin / 2}]} {$y < [$core yMax]} {incr y $bin} {
            if {![in_row $x $y] || [is_blocked $x $y]} {
                continue
            }
            set across_x [expr {[free_run $x $y -1 0 $width] + [free_run $x $y 1 0 $width]}]
            set across_y [expr {[free_run $x $y 0 -1 $width] + [free_run $x $y 0 1 $width]}]
            if {$across_x < $width || $across_y < $width} {
                add_demand $x $y $reach
                incr channel_bins
            }
        }
    }
}

# CONTROL FENCES
# Repair spreads buffer trees over the whole of a fence, so every free bin of the
# groups in SPARE_FENCE_GROUPS counts too, at the level's aim.
set fence_bins 0
foreach group [$block getGroups] {
    if {[lsearch -exact [env_var_or_empty SPARE_FENCE_GROUPS] [$group getName]] < 0 || [$group getRegion] eq "NULL"} {
        continue
    }
    foreach box [[$group getRegion] getBoundaries] {
        for {set x [expr {[$box xMin] + $bin / 2}]} {$x < [$box xMax]} {incr x $bin} {
            for {set y [expr {[$box yMin] + $bin / 2}]} {$y < [$box yMax]} {incr y $bin} {
                if {[in_row $x $y] && ![is_blocked $x $y]} {
                    add_demand $x $y $reach
                    incr fence_bins
                }
            }
        }
    }
}

set bins {}
dict for {key aim} $demand {
    lassign $key bx by
    lappend bins [list [expr {[$core xMin] + $bx * $bin + $bin / 2}] [expr {[$core yMin] + $by * $bin + $bin / 2}] $aim]
}
puts [format "Spares: %d placed cells, %d macro pins, %d channel and %d fence bins in %d bins of 2 um, %d more cells on a macro or blockage" \
    [expr {$placed - $on_macros}] $macro_pins $channel_bins $fence_bins [llength $bins] $on_macros]

proc covers {site point} {
    lassign $site sx sy
    lassign $point px py aim
    expr {[distance $sx $sy $px $py] <= $aim}
}

# The free place nearest a point, on a grid of 2 um and eight rows, within a distance.
proc nearest_free {x y limit} {
    set best {}
    set x0 [expr {$x - $limit}]
    set y0 [expr {$y - $limit}]
    for {set px $x0} {$px <= $x + $limit} {incr px $::step_x} {
        for {set py $y0} {$py <= $y + $limit} {incr py $::step_y} {
            set d [distance $x $y $px $py]
            if {$d > $limit || ($best ne "" && $d >= [lindex $best 0])} {
                continue
            }
            if {[is_free $px $py]} {
                set best [list $d $px $py]
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    lrange $best 1 2
}

# GRID
# The grid's phase is the one of SPARE_PHASES steps in x and in y that needs fewest sites.
proc grid_sites {phase_x phase_y} {
    global core reach
    set sites {}
    set moved 0
    set row_index 0
    for {set y [expr {[$core yMin] + $phase_y}]} {$y < [$core yMax]} {incr y $reach} {
        set offset [expr {($row_index % 2) * $reach}]
        for {set x [expr {[$core xMin] + ($phase_x + $offset) % (2 * $reach)}]} {$x < [$core xMax]} {incr x [expr {2 * $reach}]} {
            if {[is_free $x $y]} {
                lappend sites [list $x $y]
                continue
            }
            set site [nearest_free $x $y [expr {$reach / 2}]]
            if {$site ne ""} {
                lappend sites $site
                incr moved
            }
        }
        incr row_index
    }
    list $sites $moved
}

# SITES THAT SERVE NO CELL
# A site goes when no bin needs it: first those that cover no bin, then, fewest bins
# first, those whose bins all have another site.
proc prune {sites bins} {
    set served {}
    foreach site $sites {
        set count 0
        foreach point $bins {
            if {[covers $site $point]} {
                incr count
            }
        }
        if {$count > 0} {
            lappend served [list $count $site]
        }
    }
    set served [lsort -integer -index 0 $served]
    set kept [lmap entry $served {lindex $entry 1}]
    foreach entry $served {
        set site [lindex $entry 1]
        set others [lsearch -all -inline -not -exact $kept $site]
        set needed 0
        foreach point $bins {
            if {![covers $site $point]} {
                continue
            }
            set other_cover 0
            foreach other $others {
                if {[covers $other $point]} {
                    set other_cover 1
                    break
                }
            }
            if {!$other_cover} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            set kept $others
        }
    }
    return $kept
}

# ADDED SITES
# The uncovered bin furthest from every site gets the free site within its aim that
# covers most uncovered bins, the nearest of those first, until no bin is uncovered.
# Sites that the added ones made redundant then go.
proc uncovered {sites bins} {
    set left {}
    foreach point $bins {
        set covered 0
        foreach site $sites {
            if {[covers $site $point]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}
proc fill_in {sites bins} {
    global step_x step_y micron
    set added 0
    set left [uncovered $sites $bins]
    while {[llength $left] > 0} {
        set worst {}
        foreach point $left {
            lassign $point px py
            set nearest 1e18
            foreach site $sites {
                set nearest [expr {min($nearest, [distance {*}$site $px $py])}]
            }
            if {$worst eq "" || $nearest > [lindex $worst 0]} {
                set worst [list $nearest $point]
            }
        }
        lassign [lindex $worst 1] wx wy aim
        set best {}
        for {set px [expr {$wx - $aim}]} {$px <= $wx + $aim} {incr px $step_x} {
            for {set py [expr {$wy - $aim}]} {$py <= $wy + $aim} {incr py $step_y} {
                set d [distance $wx $wy $px $py]
                if {$d > $aim || ![is_free $px $py]} {
                    continue
                }
                set count 0
                foreach point $left {
                    if {[covers [list $px $py] $point]} {
                        incr count
                    }
                }
                if {$best eq "" || $count > [lindex $best 0] || ($count == [lindex $best 0] && $d < [lindex $best 1])} {
                    set best [list $count $d $px $py]
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 972 [format "no free site for spares within %.1f um of (%.1f, %.1f) um" \
                [expr {double($aim) / $micron}] [expr {double($wx) / $micron}] [expr {double($wy) / $micron}]]
        }
        lappend sites [lrange $best 2 3]
        incr added
        set left [uncovered $sites $bins]
    }
    list $sites $added
}

# Where the standard-cell area is strips narrower than the grid's pitch, as at the top,
# most grid sites fall on macros, and sites added for the cells alone can need fewer.
# That plan is tried last and kept only if it needs fewer sites.
set phases $::env(SPARE_PHASES)
set best {}
for {set i 0} {$i <= 2 * $phases * $phases} {incr i} {
    if {$i < 2 * $phases * $phases} {
        set phase_x [expr {($i / $phases) * $reach / $phases}]
        set phase_y [expr {($i % $phases) * $reach / $phases}]
        lassign [grid_sites $phase_x $phase_y] grid moved
        set plan [format "grid phase (%.1f, %.1f) um" [expr {double($phase_x) / $micron}] [expr {double($phase_y) / $micron}]]
    } else {
        set grid {}
        set moved 0
        set plan "no grid"
    }
    set kept [prune $grid $bins]
    lassign [fill_in $kept $bins] sites added
    set sites [prune $sites $bins]
    if {$best eq "" || [llength $sites] < [llength [lindex $best 0]]} {
        set best [list $sites $plan [llength $grid] $moved [llength $kept] $added]
    }
}
lassign $best sites plan grid moved kept added
puts [format "Spares: %s, %d grid sites, %d moved off a macro or blockage, %d kept, %d added, %d redundant, %d clusters" \
    $plan $grid $moved $kept $added [expr {$kept + $added - [llength $sites]}] [llength $sites]]

# GROUPS AND CLOCKS
# A cluster joins the group of the fence or exclusive region that its site lies in, so
# that the legalizer keeps it together, and takes the clock that SPARE_CLOCK_GROUPS gives
# that group, or SPARE_CLOCK.
proc site_group {x y} {
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return "NULL"
}
set clock_of_group [env_var_or_empty SPARE_CLOCK_GROUPS]
proc clock_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 973 "no clock port $name for the spare flops"
    }
    $port getNet
}

# PINS
proc signal_mterms {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend found $mterm
        }
    }
    return $found
}

# CLUSTERS
# Sites go in order of y, then x. The cells of a cluster stand side by side in
# SPARE_CLUSTER_ROWS rows around the site.
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set number 0
set spares 0
foreach site $sites {
    lassign $site x y
    set group [site_group $x $y]
    set clock $::env(SPARE_CLOCK)
    if {$group ne "NULL" && [dict exists $clock_of_group [$group getName]]} {
        set clock [dict get $clock_of_group [$group getName]]
    }
    set prefix [format "spare_%02d_%s" $number $clock]
    set cluster_height [is_free $x $y]
    set row_width [row_width $cluster_height]
    set half_width [expr {$row_width / 2}]
    set half_height [expr {($cluster_height * $row_height) / 2}]

    set ties {}
    foreach level {low high} {
        set net [odb::dbNet_create $block ${prefix}_$level]
        $net setSigType SIGNAL
        dict set ties $level $net
    }

    set first_row [expr {($y - $half_height - [$core yMin]) / $row_height}]
    set row_offset 0
    set left [expr {(($x - $half_width - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set cursor $left
    foreach {type master count tie} $content {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
            if {$cursor + [$master getWidth] > $left + $row_width && $row_offset < $cluster_height - 1} {
                incr row_offset
                set cursor $left
            }
            set row_y [expr {[$core yMin] + ($first_row + $row_offset) * $row_height}]
            set orient [lindex [dict get $rows [expr {$first_row + $row_offset}]] 0 2]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]

            if {$type in {tielo tiehi}} {
                set level [expr {$type eq "tielo" ? "low" : "high"}]
                [$inst findITerm [[lindex [signal_mterms $master OUTPUT] 0] getName]] connect [dict get $ties $level]
            } else {
                foreach mterm [signal_mterms $master INPUT] {
                    set iterm [$inst findITerm [$mterm getName]]
                    if {[$mterm getSigType] eq "CLOCK"} {
                        $iterm connect [clock_net $clock]
                    } else {
                        $iterm connect [dict get $ties $tie]
                    }
                }
            }

            # Repair may not resize or remove a spare gate. The flops stay free for the
            # tree builder, which refuses a dont_touch sink.
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            incr spares
        }
    }
    puts [format "Spare cluster %s at (%.2f, %.2f) um, group %s" $prefix \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
        [expr {$group eq "NULL" ? "none" : [$group getName]}]]
    incr number
}
global_connect

# REACH AT GLOBAL PLACEMENT
# The largest distance from a placed cell's bin to the nearest site.
set worst 0
foreach point $bins {
    lassign $point px py
    set nearest 1e18
    foreach site $sites {
        set nearest [expr {min($nearest, [distance {*}$site $px $py])}]
    }
    set worst [expr {max($worst, $nearest)}]
}
puts [format "Spares: %d cells in %d clusters, %.2f%% of %d placed cells, reach %.1f um from the sites" \
    $spares $number [expr {100.0 * $spares / $placed}] $placed [expr {double($worst) / $micron}]]
