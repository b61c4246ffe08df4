# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out

# LIBRARIES
# Standard cells come first, since the first file sets the units, and the macros last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep the names and polarity of the RTL, so that the sign-off check of the
# RTL and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ECO STAGES
# The lane's ECO later adds a floor to the denominator ahead of the reciprocal and
# saturation to the output stage. Their stages are built 250 ps faster than the clock asks,
# so that at least 150 ps of slack is left after layout for the new logic.
if {$top eq "fde_lane"} {
    set eco_pins [get_pins -quiet {u_equalizer.den_12*/D u_equalizer.u_reciprocal.*_13*/D u_equalizer.scaled_*_20*/D}]
    puts "ECO stage endpoints: [llength $eco_pins]"
    set_path_margin -to $eco_pins 250
}

# SYNTHESIS
# A level that asks for more effort (SYNTH_MORE_EFFORT set to 1) is built at high effort,
# which also builds at the default of medium and keeps the better result.
set effort medium
if {[info exists ::env(SYNTH_MORE_EFFORT)] && $::env(SYNTH_MORE_EFFORT)} {
    set effort high
}
synthesize -effort $effort -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
