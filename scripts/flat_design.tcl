# SIGN-OFF RUNS
# The frozen levels' whole runs, unless FLAT_TOP_SIGNOFF and FLAT_LANE_SIGNOFF name others
set top_out $root/build/signoff/minke_fde
set lane_out $root/build/signoff/fde_lane
if {[info exists ::env(FLAT_TOP_SIGNOFF)]} {
    set top_out $::env(FLAT_TOP_SIGNOFF)
}
if {[info exists ::env(FLAT_LANE_SIGNOFF)]} {
    set lane_out $::env(FLAT_LANE_SIGNOFF)
}
puts "Sign-off runs read: top $top_out, lane $lane_out"
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# LIBRARIES
# Every threshold flavour of the kit at this corner, then the SRAMs' typical views.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach library [glob $platform/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_${corner}_nldm_*.lib.gz \
                         $platform/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] {
        read_liberty $library
    }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram7_256x32.lib

# NETLISTS
foreach netlist [list $lane_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $netlist]} {
        error "no netlist $netlist: run sign-off of both levels first"
    }
    read_verilog $netlist
}
link_design minke_fde

# PARASITICS
# The instance paths below assume the slash divider, so a SPEF written with another one
# stops the run rather than leaving nets unannotated.
proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/"} {
        error "$spef uses the divider '$divider'"
    }
    read_spef {*}$args $spef
}
read_parasitics $top_out/parasitics/$corner.spef
foreach lane $lanes {
    read_parasitics $lane_out/parasitics/$corner.spef -path $lane
}

# CONSTRAINTS
# The top's SDC of the mode, with the clocks propagated through the lanes' own trees. The
# lane's SRAM derates come from the lane's SDC of the same mode, since only the top's is read.
# FLAT_GRADE names a speed grade whose own constraints stand in for a mode where it has them.
proc mode_sdc {level mode} {
    set name $::root/constraints/${level}_$mode.sdc
    if {[info exists ::env(FLAT_GRADE)]} {
        set grade $::root/constraints/${level}_$::env(FLAT_GRADE)_$mode.sdc
        if {[file exists $grade]} {
            set name $grade
        }
    }
    puts "Constraints of $level in $mode: $name"
    return $name
}
set ::clock_tree_built 1
read_sdc [mode_sdc minke_fde $mode]
set lane_sdc [open [mode_sdc fde_lane $mode]]
foreach line [split [read $lane_sdc] \n] {
    if {[string match "set_timing_derate *fakeram7_256x32*" $line]} {
        eval $line
    }
}
close $lane_sdc
set_propagated_clock [all_clocks]
