namespace eval eco {
    namespace eval function {}
    # 1024 uniform bits, then 256 with ones at 1/8 and 256 at 7/8, so that wide AND and
    # OR terms are seen both ways
    variable width 1536
    variable mask [expr {(1 << 1536) - 1}]
    variable counter 0
}

# CELL MODELS
proc eco::expression {function} {
    set body ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']} $function] {
        switch -- $token {
            ! { append body "~" }
            * - & { append body "&" }
            + - | { append body "|" }
            ^ { append body "^" }
            ( - ) { append body $token }
            0 { append body "0" }
            1 { append body "-1" }
            ' { utl::error FLW 901 "postfix complement in '$function' is not read" }
            default { append body "\$$token" }
        }
    }
    return $body
}

# A model is a dict: kind (logic, register, opaque or physical), inputs, and for each
# output its evaluating proc, or for a register the polarity of its output.
proc eco::model {master} {
    variable models
    if {[info exists models($master)]} {
        return $models($master)
    }
    set model [dict create kind physical inputs {} outputs {} single 0]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master ne "NULL" && [$db_master isBlock]} {
        dict set model kind opaque
    }
    if {$cell ne ""} {
        set inputs {}
        set functions {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_property $pin name]
            switch [get_property $pin direction] {
                input { lappend inputs $name }
                output { dict set functions $name [get_property $pin function] }
            }
        }
        dict set model inputs $inputs
        if {[dict get $model kind] ne "opaque"} {
            dict set model kind logic
        }
        if {[llength $inputs] == 1 && [dict size $functions] == 1 && [regexp {^!?[A-Za-z0-9_]+$} [lindex $functions 1]]} {
            dict set model single 1
        }
        dict for {pin function} $functions {
            if {[regexp {^(IQN?)$} $function -> state]} {
                dict set model kind register
                dict set model outputs $pin [expr {$state eq "IQN" ? "inverted" : "true"}]
            } elseif {$function eq "" || [dict get $model kind] eq "opaque"} {
                dict set model kind opaque
                dict set model outputs $pin {}
            } else {
                set procedure ::eco::function::${master}.$pin
                proc $procedure $inputs "expr {[expression $function]}"
                dict set model outputs $pin $procedure
            }
        }
    }
    set models($master) $model
    return $model
}

# RANDOM WORDS
# xorshift64* seeded by the FNV-1a digest of the leaf's name: 16 words kept as they are,
# and 24 more that are ANDed and ORed in threes for the biased parts
proc eco::leaf {name} {
    set state 0xcbf29ce484222325
    foreach character [split $name ""] {
        set state [expr {(($state ^ [scan $character %c]) * 0x100000001b3) & 0xffffffffffffffff}]
    }
    set words {}
    for {set index 0} {$index < 40} {incr index} {
        set state [expr {$state ^ ($state >> 12)}]
        set state [expr {($state ^ ($state << 25)) & 0xffffffffffffffff}]
        set state [expr {$state ^ ($state >> 27)}]
        lappend words [expr {($state * 0x2545f4914f6cdd1d) & 0xffffffffffffffff}]
    }
    set value 0
    foreach word [lrange $words 0 15] {
        set value [expr {($value << 64) | $word}]
    }
    foreach {a b c} [lrange $words 16 27] {
        set value [expr {($value << 64) | ($a & $b & $c)}]
    }
    foreach {a b c} [lrange $words 28 39] {
        set value [expr {($value << 64) | $a | $b | $c}]
    }
    return $value
}

proc eco::informative {value} {
    variable mask
    variable width
    set ones [string length [string map {0 {}} [format %llb [expr {$value & $mask}]]]]
    expr {$ones >= 8 && $ones <= $width - 8}
}

# SIMULATION
# A netlist is handed over as three dicts: instance -> master, instance -> {pin net ...}
# for its signal pins, and input port -> net. Each net's words are returned, with the
# nets in the order in which they were computed, so that a net comes before its buffers.
# A net that nothing drives gets words of its own, and 1'b0 and 1'b1 are constants.
proc eco::simulate {masters connections inputs} {
    set value [dict create]
    set order {}
    set loads [dict create]
    set pending [dict create]
    set driven [dict create]
    set queue {}

    dict for {port net} $inputs {
        dict set value $net [leaf port:$port]
        dict set driven $net 1
        lappend queue [list net $net]
    }
    dict for {inst master} $masters {
        set model [model $master]
        set kind [dict get $model kind]
        if {$kind eq "physical"} {
            continue
        }
        set pins [dict get $connections $inst]
        dict for {pin output} [dict get $model outputs] {
            if {[dict exists $pins $pin]} {
                dict set driven [dict get $pins $pin] 1
            }
        }
        if {$kind eq "logic"} {
            set count 0
            foreach pin [dict get $model inputs] {
                if {[dict exists $pins $pin]} {
                    dict lappend loads [dict get $pins $pin] $inst
                    incr count
                }
            }
            dict set pending $inst $count
            if {$count == 0} {
                lappend queue [list inst $inst]
            }
            continue
        }
        dict for {pin polarity} [dict get $model outputs] {
            if {![dict exists $pins $pin]} {
                continue
            }
            set net [dict get $pins $pin]
            if {$kind eq "register"} {
                set word [leaf reg:$inst]
                dict set value $net [expr {$polarity eq "inverted" ? ~$word : $word}]
            } else {
                dict set value $net [leaf out:$inst/$pin]
            }
            lappend queue [list net $net]
        }
    }
    dict for {net gates} $loads {
        if {![dict exists $driven $net]} {
            switch -regexp -- $net {
                {^1'b0$} { dict set value $net 0 }
                {^1'b1$} { dict set value $net -1 }
                default { dict set value $net [leaf open:$net] }
            }
            lappend queue [list net $net]
        }
    }

    while {[llength $queue] > 0} {
        set next {}
        foreach item $queue {
            lassign $item type name
            if {$type eq "inst"} {
                set ready [list $name]
            } else {
                lappend order $name
                set ready {}
                if {[dict exists $loads $name]} {
                    foreach inst [dict get $loads $name] {
                        set count [expr {[dict get $pending $inst] - 1}]
                        dict set pending $inst $count
                        if {$count == 0} {
                            lappend ready $inst
                        }
                    }
                }
            }
            foreach inst $ready {
                set model [model [dict get $masters $inst]]
                set pins [dict get $connections $inst]
                set arguments {}
                foreach pin [dict get $model inputs] {
                    if {[dict exists $pins $pin]} {
                        lappend arguments [dict get $value [dict get $pins $pin]]
                    } else {
                        lappend arguments [leaf open:$inst/$pin]
                    }
                }
                dict for {pin procedure} [dict get $model outputs] {
                    if {[dict exists $pins $pin]} {
                        set net [dict get $pins $pin]
                        dict set value $net [$procedure {*}$arguments]
                        lappend next [list net $net]
                    }
                }
            }
        }
        set queue $next
    }

    set stuck [dict keys [dict filter $pending value {[1-9]*}]]
    if {[llength $stuck] > 0} {
        utl::error FLW 902 "[llength $stuck] gates lie on a loop, such as [lindex $stuck 0]"
    }
    list $value $order
}

# DATABASE AS A NETLIST
# Instance and port names lose the escapes that the database keeps before brackets.
proc eco::database_netlist {block} {
    variable state
    set names [dict create]
    set masters [dict create]
    set connections [dict create]
    set inputs [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict get [model $master] kind] eq "physical"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        dict set names $name $inst
        dict set masters $name $master
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set connections $name $pins
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            dict set inputs [string map {\\ {}} [$bterm getName]] [[$bterm getNet] getName]
        }
    }
    set state(db_names) $names
    list $masters $connections $inputs
}

# NEW NETLIST
# A flat gate-level netlist as synthesis writes it: one module, instances with named
# connections, and buses only as concatenations on the SRAMs' pins.
proc eco::net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc eco::read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text

    set masters [dict create]
    set connections [dict create]
    set inputs [dict create]
    set outputs [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
            set bits [list $name]
            if {$high ne ""} {
                set bits {}
                for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
                    lappend bits "$name\[$index\]"
                }
            }
            foreach bit $bits {
                dict set ${direction}s $bit $bit
            }
            continue
        }
        if {[regexp {^assign\s} $statement]} {
            utl::error FLW 909 "$file: assign statements are not read"
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        if {$master in {module wire}} {
            continue
        }
        set name [net_name $name]
        dict set masters $name $master
        set pins [dict create]
        foreach {-> pin expression} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\{[^\}]*\})|[^\)]*?)\s*\)} $body] {
            if {$expression eq ""} {
                continue
            }
            if {[string index $expression 0] eq "\{"} {
                set bits [lmap bit [split [string trim $expression "{} "] ","] {net_name $bit}]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    dict set pins "$pin\[$index\]" $bit
                }
            } else {
                dict set pins $pin [net_name $expression]
            }
        }
        dict set connections $name $pins
    }
    list $masters $connections $inputs $outputs
}

# DIFFERENCE
# Each pin of a register, SRAM or clock gate that both netlists have is compared, and
# so is each output port but those given as free. Only registers' D pins may change.
proc eco::compare {free_ports} {
    variable state
    variable mask
    set changed {}
    set added {}
    dict for {inst master} $state(new_masters) {
        set kind [dict get [model $master] kind]
        if {$kind ni {register opaque}} {
            continue
        }
        if {![dict exists $state(db_masters) $inst]} {
            if {$kind ne "register"} {
                utl::error FLW 903 "the new netlist adds $inst, which is no register"
            }
            lappend added $inst
            continue
        }
        set db_pins [dict get $state(db_connections) $inst]
        dict for {pin net} [dict get $state(new_connections) $inst] {
            if {$pin ni [dict get [model $master] inputs] || ![dict exists $db_pins $pin]} {
                continue
            }
            set new_word [expr {[dict get $state(new_value) $net] & $mask}]
            set db_word [expr {[dict get $state(db_value) [dict get $db_pins $pin]] & $mask}]
            if {$new_word != $db_word} {
                if {$kind ne "register" || $pin ne "D"} {
                    utl::error FLW 904 "$inst/$pin changes, and only registers' D pins are patched"
                }
                lappend changed $inst
            }
        }
    }
    dict for {port net} $state(new_outputs) {
        set free 0
        foreach pattern $free_ports {
            if {[string match $pattern $port]} {
                set free 1
            }
        }
        set bterm [$state(block) findBTerm $port]
        if {$bterm eq "NULL"} {
            set bterm [$state(block) findBTerm [string map {[ \\[ ] \\]} $port]]
        }
        if {$free || $bterm eq "NULL"} {
            continue
        }
        set new_word [expr {[dict get $state(new_value) $net] & $mask}]
        set db_word [expr {[dict get $state(db_value) [[$bterm getNet] getName]] & $mask}]
        if {$new_word != $db_word} {
            utl::error FLW 905 "output $port changes, and only registers are patched"
        }
    }
    set removed {}
    dict for {inst master} $state(db_masters) {
        if {[dict get [model $master] kind] eq "register" && ![dict exists $state(new_masters) $inst]} {
            lappend removed $inst
        }
    }
    list $changed $added $removed
}

# COPIES
# A net of the new netlist is found in the database by its words, or through an
# inverter, or else its gate is copied and its inputs are found in turn. Words with
# almost no ones or no zeros are never matched, since a rare difference would hide in
# them. Every copied gate joins the fence of the registers that it feeds, if they share
# one.
proc eco::name {kind} {
    variable counter
    variable state
    while 1 {
        set name eco_${kind}_[incr counter]
        if {[$state(block) findInst $name] eq "NULL" && [$state(block) findNet $name] eq "NULL"} {
            return $name
        }
    }
}

proc eco::join_group {inst} {
    variable state
    if {![dict exists $state(groups) $inst]} {
        dict set state(groups) $inst $state(group)
    } elseif {[dict get $state(groups) $inst] ne $state(group)} {
        dict set state(groups) $inst NULL
    }
}

proc eco::realize {net} {
    variable state
    variable mask
    if {[dict exists $state(found) $net]} {
        set db_net [dict get $state(found) $net]
        foreach inst [dict get $state(cone) $net] {
            join_group $inst
        }
        return $db_net
    }
    set word [expr {[dict get $state(new_value) $net] & $mask}]
    set driver {}
    if {[dict exists $state(new_drivers) $net]} {
        set driver [dict get $state(new_drivers) $net]
    }
    set kind port
    if {$driver ne ""} {
        set kind [dict get [model [dict get $state(new_masters) [lindex $driver 0]]] kind]
    }
    set constant [expr {$kind eq "logic" && [llength [dict get [model [dict get $state(new_masters) [lindex $driver 0]]] inputs]] == 0}]
    if {$kind ne "logic" || $constant || [regexp {^1'b[01]$} $net] || [informative $word]} {
        if {[dict exists $state(table) $word]} {
            dict set state(found) $net [$state(block) findNet [dict get $state(table) $word]]
            dict set state(cone) $net {}
            return [dict get $state(found) $net]
        }
        set inverse [expr {~$word & $mask}]
        if {$kind eq "logic" && [dict exists $state(table) $inverse]} {
            set inst [odb::dbInst_create $state(block) $state(inverter) [name cell]]
            set db_net [odb::dbNet_create $state(block) [name net]]
            [$inst findITerm A] connect [$state(block) findNet [dict get $state(table) $inverse]]
            [$inst findITerm Y] connect $db_net
            lappend state(new_insts) $inst
            dict set state(found) $net $db_net
            dict set state(cone) $net [list $inst]
            join_group $inst
            return $db_net
        }
    }
    if {$kind ne "logic"} {
        utl::error FLW 906 "$net of the new netlist has no counterpart in the database"
    }

    lassign $driver gate pin
    if {![dict exists $state(copies) $gate]} {
        set master [dict get $state(new_masters) $gate]
        set inst [odb::dbInst_create $state(block) [[ord::get_db] findMaster $master] [name cell]]
        dict set state(copies) $gate $inst
        lappend state(new_insts) $inst
        set cone [list $inst]
        set pins [dict get $state(new_connections) $gate]
        foreach input [dict get [model $master] inputs] {
            if {[dict exists $pins $input]} {
                set source [dict get $pins $input]
                [$inst findITerm $input] connect [realize $source]
                lappend cone {*}[dict get $state(cone) $source]
            }
        }
        dict set state(gate_cone) $gate [lsort -unique $cone]
    }
    set inst [dict get $state(copies) $gate]
    set db_net [odb::dbNet_create $state(block) [name net]]
    [$inst findITerm $pin] connect $db_net
    dict set state(found) $net $db_net
    dict set state(cone) $net [dict get $state(gate_cone) $gate]
    foreach member [dict get $state(cone) $net] {
        join_group $member
    }
    return $db_net
}

# SCAN CHAINS
# Each chain is followed from its scan input to each SI pin, through buffers and the
# inverter pairs that repair may have put in.
proc eco::scan_chains {block} {
    variable state
    set state(chain_of) [dict create]
    set state(chain_lengths) {}
    for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set length 0
        set nets [list [$port getNet]]
        while {[llength $nets] > 0} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set model [model [[$inst getMaster] getName]]
                    if {[[$iterm getMTerm] getName] eq "SI" && [dict get $model kind] eq "register"} {
                        dict set state(chain_of) $inst $index
                        incr length
                        set next [list [[$inst findITerm QN] getNet]]
                        break
                    }
                    if {[dict get $model single]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
        lappend state(chain_lengths) $length
    }
    puts "ECO scan chains: [join $state(chain_lengths) {, }] flops"
}

# ADDED REGISTERS
proc eco::shared_start {first second} {
    set length 0
    while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
        incr length
    }
    return $length
}

# A new register takes the scan twin of its master, and the clock leaf, scan enable and
# fence of a register of the same bus on the same gated clock. A single register takes
# those of the register on its clock whose name shares the longest start with its own.
# It enters the scan chain just ahead of the nearest flop of a chain that is at most one
# flop longer than the shortest, so that the chains stay even. Every scan flop has only
# QN, so the chain still inverts at each link.
proc eco::add_register {name} {
    variable state
    set master [dict get $state(new_masters) $name]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
        utl::error FLW 907 "no scan twin for $master of $name"
    }
    set pins [dict get $state(new_connections) $name]
    set clock [dict get $pins CLK]
    set bus [regexp {^(.*)\[(\d+)\](.*)$} $name -> base index tail]
    set sibling ""
    set distance 0
    dict for {other other_master} $state(new_masters) {
        if {$other eq $name || ![dict exists $state(db_masters) $other] || [dict get [model $other_master] kind] ne "register"} {
            continue
        }
        if {[dict get [dict get $state(new_connections) $other] CLK] ne $clock} {
            continue
        }
        set score 1000000
        if {$bus && [regexp {^(.*)\[(\d+)\](.*)$} $other -> other_base other_index other_tail] && $other_base eq $base && $other_tail eq $tail} {
            set score [expr {abs($other_index - $index)}]
        } elseif {!$bus} {
            set score [expr {1000000 - [shared_start $name $other]}]
        }
        if {$sibling eq "" || $score < $distance} {
            set sibling $other
            set distance $score
        }
    }
    if {$sibling eq ""} {
        utl::error FLW 908 "no register in the database shares the clock of $name"
    }
    set neighbour [dict get $state(db_names) $sibling]

    set longest [expr {[tcl::mathfunc::min {*}$state(chain_lengths)] + 1}]
    set box [$neighbour getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set successor ""
    dict for {flop chain} $state(chain_of) {
        if {[lindex $state(chain_lengths) $chain] > $longest} {
            continue
        }
        set box [$flop getBBox]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$successor eq "" || $gap < $nearest} {
            set successor $flop
            set nearest $gap
        }
    }
    set chain [dict get $state(chain_of) $successor]

    set inst [odb::dbInst_create $state(block) [[ord::get_db] findMaster SDFHx${drive}_$flavor] [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$inst findITerm SI] connect [[$successor findITerm SI] getNet]
    set output [odb::dbNet_create $state(block) [name net]]
    [$inst findITerm QN] connect $output
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $output
    dict set state(chain_of) $inst $chain
    lset state(chain_lengths) $chain [expr {[lindex $state(chain_lengths) $chain] + 1}]

    lappend state(new_insts) $inst
    dict set state(found) [dict get $pins QN] $output
    dict set state(cone) [dict get $pins QN] {}
    dict set state(groups) $inst [group_of $neighbour]
    puts "ECO register $name: clocked as $sibling, on scan chain $chain ahead of [$successor getName]"
    return $inst
}

# A netlist without placement or scan gives a new register the master and the
# connections that the new netlist gives it, found by their words like any other net.
proc eco::add_plain_register {name} {
    variable state
    set master [dict get $state(new_masters) $name]
    set model [model $master]
    set pins [dict get $state(new_connections) $name]
    set inst [odb::dbInst_create $state(block) [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
    foreach pin [dict get $model inputs] {
        if {$pin ne "D" && [dict exists $pins $pin]} {
            [$inst findITerm $pin] connect [realize [dict get $pins $pin]]
        }
    }
    dict for {pin polarity} [dict get $model outputs] {
        if {[dict exists $pins $pin]} {
            set output [odb::dbNet_create $state(block) [name net]]
            [$inst findITerm $pin] connect $output
            dict set state(found) [dict get $pins $pin] $output
            dict set state(cone) [dict get $pins $pin] {}
        }
    }
    lappend state(new_insts) $inst
    puts "ECO register $name: added as $master"
    return $inst
}

proc eco::group_of {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "NULL" : [$group getName]}
}

# DEAD LOGIC
# Gates whose outputs no longer reach a pin are removed, from the old D nets backwards.
proc eco::sweep {nets} {
    variable state
    set removed {}
    while {[llength $nets] > 0} {
        set next {}
        foreach name $nets {
            set net [$state(block) findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set drivers {}
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr sinks
                }
            }
            if {$sinks > 0} {
                continue
            }
            foreach inst $drivers {
                if {[dict get [model [[$inst getMaster] getName]] kind] ne "logic"} {
                    continue
                }
                set live 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set other [$iterm getNet]
                        if {[llength [$other getBTerms]] > 0 || [llength [$other getITerms]] > 1} {
                            set live 1
                        }
                    }
                }
                if {$live} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set input [$iterm getNet]
                    if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
                        lappend next [$input getName]
                    }
                }
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set nets [lsort -unique $next]
    }
    return $removed
}

# PATCH
# The patch is found by simulation, not by names, since gate and net names differ
# between two syntheses. Registers, ports, SRAM outputs and clock gates get the same
# random words in both netlists, and a net of the new netlist is taken to be the net of
# the database that carries the same words. The sign-off equivalence check proves the
# result. The new instances, the names of the removed ones and the patched registers are
# returned, and the new cells are left near their neighbours for the detailed placer.
# With layout 0 the block is a synthesized netlist: new registers keep their plain
# master, and nothing is placed or stitched.
proc eco::patch {block netlist free_ports inverter {layout 1}} {
    variable state
    variable mask
    array unset state
    set state(block) $block
    set state(group) NULL
    set state(inverter) [[ord::get_db] findMaster $inverter]
    set state(found) [dict create]
    set state(cone) [dict create]
    set state(copies) [dict create]
    set state(gate_cone) [dict create]
    set state(groups) [dict create]
    set state(new_insts) {}

    lassign [database_netlist $block] state(db_masters) state(db_connections) db_inputs
    lassign [simulate $state(db_masters) $state(db_connections) $db_inputs] state(db_value) order
    set state(table) [dict create]
    foreach net $order {
        set word [expr {[dict get $state(db_value) $net] & $mask}]
        if {![dict exists $state(table) $word]} {
            dict set state(table) $word $net
        }
    }
    puts "ECO database: [dict size $state(db_masters)] cells, [llength $order] nets, [dict size $state(table)] distinct"

    lassign [read_netlist $netlist] state(new_masters) state(new_connections) new_inputs state(new_outputs)
    lassign [simulate $state(new_masters) $state(new_connections) $new_inputs] state(new_value) new_order
    set state(new_drivers) [dict create]
    dict for {gate master} $state(new_masters) {
        dict for {pin output} [dict get [model $master] outputs] {
            set pins [dict get $state(new_connections) $gate]
            if {[dict exists $pins $pin]} {
                dict set state(new_drivers) [dict get $pins $pin] [list $gate $pin]
            }
        }
    }
    puts "ECO netlist: [dict size $state(new_masters)] cells, [llength $new_order] nets"

    lassign [compare $free_ports] changed added removed
    puts "ECO registers: [llength $changed] changed, [llength $added] added, [llength $removed] no longer in the netlist"
    foreach name $removed {
        puts "ECO register $name is kept, with nothing to drive"
    }

    if {$layout && [llength $added] > 0} {
        scan_chains $block
    }
    set adder [expr {$layout ? "add_register" : "add_plain_register"}]
    foreach inst [lmap name $added {$adder $name}] name $added {
        dict set state(db_names) $name $inst
    }
    set old_nets {}
    foreach name [concat $changed $added] {
        set inst [dict get $state(db_names) $name]
        set state(group) [group_of $inst]
        if {[dict exists $state(groups) $inst]} {
            set state(group) [dict get $state(groups) $inst]
        }
        set net [realize [dict get [dict get $state(new_connections) $name] D]]
        set old [[$inst findITerm D] getNet]
        if {$old ne "NULL"} {
            [$inst findITerm D] disconnect
            lappend old_nets [$old getName]
        }
        [$inst findITerm D] connect $net
    }
    set dead [sweep $old_nets]

    foreach inst $state(new_insts) {
        if {[dict exists $state(groups) $inst] && [dict get $state(groups) $inst] ne "NULL"} {
            [$block findGroup [dict get $state(groups) $inst]] addInst $inst
        }
    }
    if {$layout} {
        place_near $block $state(new_insts)
    }
    puts "ECO patch: [llength $state(new_insts)] cells added, [llength $dead] removed"
    list $state(new_insts) $dead [concat $changed $added]
}

# FIRST PLACES
# Each new cell goes to the mean of the cells that share its nets, clock and scan enable
# aside, and into its fence.
proc eco::place_near {block insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new $inst 1
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ([dict exists $new $neighbour] && $pass == 0)} {
                        continue
                    }
                    set box [$neighbour getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $xs] == 0} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set group [$inst getGroup]
            if {$group ne "NULL"} {
                set fence [lindex [[$group getRegion] getBoundaries] 0]
                set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$inst getMaster] getWidth])}]
                set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [[$inst getMaster] getHeight])}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
