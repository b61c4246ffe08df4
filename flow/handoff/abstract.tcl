read_db $::env(HANDOFF_DB)
source $::env(MINKE_FDE_ROOT)/flow/minke_fde/geometry.tcl

# ABSTRACT
# Every layer that the block uses is obstructed over the whole die.
set written $::env(HANDOFF_LEF).written
write_abstract_lef -bloat_occupied_layers $written

# KEEP-OUT
# The chip places its PLL in the keep-out, so every obstruction is cut back around it. The
# keep-out reaches the north edge, so the cut runs out through the edge. Its halo stays
# obstructed, and no pin may reach into it.
lassign [lmap value $::floorplan::keepout {::floorplan::um $value}] keep_x1 keep_y1 keep_x2
proc around_keepout {x1 y1 x2 y2} {
    global keep_x1 keep_y1 keep_x2
    if {$x2 <= $keep_x1 || $x1 >= $keep_x2 || $y2 <= $keep_y1} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set pieces {}
    if {$x1 < $keep_x1} {
        lappend pieces [list $x1 $y1 $keep_x1 $y2]
    }
    if {$x2 > $keep_x2} {
        lappend pieces [list $keep_x2 $y1 $x2 $y2]
    }
    if {$y1 < $keep_y1} {
        lappend pieces [list [expr {max($x1, $keep_x1)}] $y1 [expr {min($x2, $keep_x2)}] $keep_y1]
    }
    return $pieces
}

set source [open $written]
set lines [split [read $source] "\n"]
close $source
set out [open $::env(HANDOFF_LEF) w]
set section ""
set cut 0
foreach line $lines {
    regexp {^\s*(PIN|OBS)\M} $line -> section
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set pieces [around_keepout $x1 $y1 $x2 $y2]
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x1 $y1 $x2 $y2]} {
            if {$section ne "OBS"} {
                error "a pin reaches into the keep-out: $line"
            }
            incr cut
            foreach piece $pieces {
                puts $out "${indent}RECT [join $piece] ;"
            }
            continue
        }
    }
    puts $out $line
}
close $out
file delete $written
puts "Keep-out from $keep_x1, $keep_y1 to $keep_x2 um and the north edge left open: $cut obstructions cut"
