# The placer keeps every cell that joins no fence out of all the fences, and the
# combinational cells carry no module name. Each cell outside a group therefore joins
# the group of its loads, so that logic stands beside the register that captures its
# result and a path between two strips crosses the channel once, on the launching
# register's own wire. A cell waits until all its loads have joined. One whose loads lie
# in several groups, such as the inverter that serves every reader of a register, joins
# the group of its drivers instead, so that each reader gets a wire of its own. This
# repeats until no cell joins. The cells left (one that drives only lane pins, say) then
# join by a plain majority of their drivers, or of their loads where no driver is
# fenced, and the passes go on. The reference SRAMs' pins vote too (TOP_MACRO_FENCES):
# the guard-interval read data for the fence of X = sat(D + G), every other pin for the
# west strip. Clock, reset and scan enable nets are too wide to count. A cell that
# reaches no fenced cell stays free.

set block [ord::get_db_block]
set widest_net 64

# Macro pins vote by the first pattern of TOP_MACRO_FENCES that matches INSTANCE/PIN.
set macro_fences {}
foreach {pattern name} $::env(TOP_MACRO_FENCES) {
    lappend macro_fences $pattern [$block findGroup $name]
}
proc pin_group {iterm macro_fences} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [$inst getGroup]
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach {pattern group} $macro_fences {
        if {[string match $pattern $pin]} {
            return $group
        }
    }
    return "NULL"
}

# The groups of the cell's loads, or of its drivers, and how many of them are standard
# cells that have no group yet.
proc side_votes {inst side widest macro_fences} {
    set votes {}
    set pending 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $widest} {
            continue
        }
        if {($side eq "loads") != [$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ($side eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal])} {
                continue
            }
            set group [pin_group $other $macro_fences]
            if {$group ne "NULL"} {
                dict incr votes [$group getName]
            } elseif {![[[$other getInst] getMaster] isBlock]} {
                incr pending
            }
        }
    }
    return [list $votes $pending]
}

set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
        continue
    }
    lappend free $inst
}

# Cells join after each pass, so the order of the cells does not matter.
proc majority {votes} {
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}
set joined 0
set strict 1
for {set pass 0} {$pass < 200 && [llength $free] > 0} {incr pass} {
    set choices {}
    set left {}
    foreach inst $free {
        lassign [side_votes $inst loads $widest_net $macro_fences] loads waiting
        lassign [side_votes $inst drivers $widest_net $macro_fences] drivers
        if {$waiting == 0 && [dict size $loads] == 1} {
            lappend choices $inst [majority $loads]
        } elseif {$waiting == 0 && [dict size $loads] > 1 && [dict size $drivers] > 0} {
            lappend choices $inst [majority $drivers]
        } elseif {!$strict && [dict size $drivers] > 0} {
            lappend choices $inst [majority $drivers]
        } elseif {!$strict && [dict size $loads] > 0} {
            lappend choices $inst [majority $loads]
        } else {
            lappend left $inst
        }
    }
    foreach {inst name} $choices {
        [$block findGroup $name] addInst $inst
        incr joined
    }
    set free $left
    if {[llength $choices] > 0} {
        set strict 1
    } elseif {$strict} {
        set strict 0
    } else {
        break
    }
}
puts "Fence members: $joined cells joined a fence by their loads or drivers, [llength $free] stay free"
