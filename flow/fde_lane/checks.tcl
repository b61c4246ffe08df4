# DATABASE
# CHECK_EDITS are the bad inputs of the gate's cases, applied to the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
foreach edit [env_var_or_empty CHECK_EDITS] {
    source $edit
}
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "GATE FAIL: $text"
}

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the constraints is watched while they are read, and one that finds
# nothing without -quiet counts.
namespace eval watched {}
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::watched::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched::QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::watched::$query ::$query
}
foreach entry $unmatched {
    fail "constraint matches nothing: $entry"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# UNCONSTRAINED ENDPOINTS
if {$::env(CHECK_ENDPOINTS)} {
    with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    foreach line [split $setup "\n"] {
        if {[string trim $line] ne "" && ![string match *STA-1122* $line]} {
            puts "check_setup: $line"
        }
    }
    if {[regexp {unconstrained endpoint} $setup] || [regexp {no clock} $setup] || [regexp {loop} $setup]} {
        fail "timing setup is incomplete (see check_setup above)"
    }
}

# MACROS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
    dict set m4_tracks $y 1
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MY MX R180}} {
        fail "macro $name has orientation [$macro getOrient]"
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {![dict exists $m4_tracks $center]} {
            fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
            break
        }
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] <= $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "Macros checked: [llength $macros]"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 20} {
    fail "[expr {$open - 20}] more supply pins are open"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    # The cells are not legalized at global placement, so the grid is checked as at the
    # floorplan and the cells by their supply pins above.
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        fail "supply net [$net getName]: $message"
    }
}

if {$failures} {
    puts "GATE: $failures failures"
    exit 1
}
puts "GATE PASS"
