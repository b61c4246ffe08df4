# ROUTED TOP OF RELEASE 1.3
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_BASE_DB)

set block [ord::get_db_block]
source $::env(METAL_EDITS)
set edits $metal_edits
set changed [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal change: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        puts "metal change: new net $name"
    }
    dict set ::changed $name 1
    return $net
}

# A pin leaves its net, which is then routed again, and joins the named one.
proc reconnect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal change: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $name} {
            return
        }
        dict set ::changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [find_net $name]
}

# EDIT POINTS
# Loads and pins of the nets whose function changes move to the change's new nets.
foreach move [dict get $edits moves] {
    set inst [find_inst [dict get $move cell]]
    set net [[$inst findITerm [dict get $move pin]] getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $move from]} {
        error "metal change: [dict get $move cell]/[dict get $move pin] is not on [dict get $move from]"
    }
    reconnect $inst [dict get $move pin] [dict get $move to]
}

# SPARE GATES
# A spare gate is dont_touch, which the database's reconnection refuses, so that is
# cleared first. Its inputs leave the cluster's tie nets.
set used {}
foreach gate [dict get $edits gates] {
    set inst [find_inst [dict get $gate spare]]
    $inst setDoNotTouch 0
    dict for {pin net} [dict get $gate pins] {
        reconnect $inst $pin $net
    }
    lappend used [dict get $gate spare]
}

# SPARE FLOPS
foreach flop [dict get $edits flops] {
    set inst [find_inst [dict get $flop spare]]
    $inst setDoNotTouch 0
    dict for {pin net} [dict get $flop pins] {
        reconnect $inst $pin $net
    }
    puts "metal change: [dict get $flop spare] takes [dict get $flop register]"
    lappend used [dict get $flop spare]
}
puts "metal change: [llength $used] spare cells used"
set list [open $::env(METAL_USED_SPARES) w]
puts $list [join [lsort $used] \n]
close $list

# WIRES OF THE CHANGED NETS
# Each changed net is routed again on M2 to M4 alone, so its old wiring must lie there.
# A net with wiring on M1 or above M4 would leave a held layer changed. A via counts by
# its cut, which is named after the metal below it.
set held_layers {M1 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
        error "metal change: $name is a [$net getSigType] net"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [string map {M V} [[$via getBottomLayer] getName]]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $held_layers} {
                error "metal change: $name has wiring on $layer"
            }
        }
    }
    odb::dbWire_destroy $wire
}
set list [open $::env(METAL_CHANGED_NETS) w]
puts $list [join $names \n]
close $list
puts "metal change: [llength $names] nets to route"

write_def $::env(METAL_PATCHED_DEF)
write_verilog $::env(METAL_PATCHED_NETLIST)
write_db $::env(METAL_PATCHED_DB)
