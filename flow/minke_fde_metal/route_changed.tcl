set_thread_count $::env(NUM_CORES)

# PATCHED DESIGN
# The session starts from DEF, because reading the routed database here crashes.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# CHANGED NETS
set changed {}
set list_file [open $::env(METAL_CHANGED_NETS)]
foreach name [split [read $list_file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "changed net $name is not in the patched DEF"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "changed net $name is a supply or special net"
    }
    if {[$net getWire] ne "NULL"} {
        error "changed net $name still has wiring in the patched DEF"
    }
    lappend changed $net
}
close $list_file
if {![llength $changed]} {
    error "no changed nets in $::env(METAL_CHANGED_NETS)"
}
puts "Changed nets: [llength $changed]"

# SPACING FROM CLOCK WIRES
# Held clock wires lose their non-default rule as special wiring, and the router then
# spaced new wires from them by the default rule alone (five places in the trial). The
# changed nets take the widest rule of the held nets while they are routed instead. The
# clock rule's widths on M2 to M4 are the default ones, so only the spacing grows, and
# the wires come out longer (by 44% in the trial).
set spacing_rule NULL
set widest 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $net in $changed} {
        continue
    }
    set spacing 0
    foreach layer_rule [$rule getLayerRules] {
        incr spacing [$layer_rule getSpacing]
    }
    if {$spacing > $widest} {
        set spacing_rule $rule
        set widest $spacing
    }
}
if {$spacing_rule ne "NULL"} {
    foreach net $changed {
        $net setNonDefaultRule $spacing_rule
    }
    puts "Changed nets routed with the rule [$spacing_rule getName]"
}

# HELD NETS
# An incremental route moves neighbours and clock trunks whatever their wire type or
# dont_touch, so every other net is made special, with each of its wires and vias copied
# as a special shape of its own net. The router then treats them as fixed shapes.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {$net in $changed || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                set x [expr {[$shape xMin] - [$via_box xMin]}]
                set y [expr {[$shape yMin] - [$via_box yMin]}]
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "Held nets: $held with $held_shapes shapes"

# GLOBAL ROUTE
set bottom_layer M2
set top_layer M4
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -verbose

# DETAILED ROUTE
# Access vias are kept inside their M1 pins, so that a V1 via adds no M1 shape of its own.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(METAL_DRC_REPORT) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Router DRC count: $violations"

# CHECKS
# A listed net without wiring or with an open, a cell or net that the session added or
# removed, or any violation left by the router stops the step. The opens are counted by
# the script that METAL_WIRING_CHECK names, which defines wiring_faults.
set unrouted {}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {![info exists ::env(METAL_WIRING_CHECK)] || $::env(METAL_WIRING_CHECK) eq ""} {
    error "METAL_WIRING_CHECK names no script that counts the opens"
}
source $::env(METAL_WIRING_CHECK)
set opens [wiring_faults]
puts "Wiring faults: $opens"
set cells_after [llength [$block getInsts]]
set nets_after [llength [$block getNets]]

write_def $::env(METAL_SCRATCH_DEF)

if {[llength $unrouted]} {
    error "changed nets left unrouted: $unrouted"
}
if {$cells_after != $cells_before || $nets_after != $nets_before} {
    error "the route changed the design: $cells_before cells and $nets_before nets before, $cells_after and $nets_after after"
}
if {$opens != 0} {
    error "the changed nets have $opens wiring faults (opens, dead ends or rings)"
}
if {$violations != 0} {
    error "the router left $violations violations, see $::env(METAL_DRC_REPORT)"
}
puts "Changed nets routed: [llength $changed], violations 0"
