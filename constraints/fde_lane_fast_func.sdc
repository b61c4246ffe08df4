# CLOCK
create_clock -name clk -period 800.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM READ
# The SRAM view is typical only. Its clock-to-output is timed late at 1.45 times the
# typical figure (316 ps for 218 ps), the ratio of the kit's SS to TT cells, so that the
# read stages keep their margin at the slow corner; early it is 10% fast.
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
# The top takes 55% of the period on each boundary path, counted from the mean clock
# arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 440.0

# RECEIVED BIN
set received [get_ports {rx_valid rx_first rx_cef rx_data[*]}]
set_input_delay {*}$outside -max $top_share $received
set_input_delay {*}$outside -min 0.0 $received

# DECISION BIN
set decision [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$outside -max $top_share $decision
set_input_delay {*}$outside -min 0.0 $decision

# CONTROL
set control [get_ports {cfg_step[*] cfg_nvar[*] cfg_update_en cfg_eq_en}]
set_input_delay {*}$outside -max $top_share $control
set_input_delay {*}$outside -min 0.0 $control

# EQUALIZED BIN
set equalized [get_ports {eq_valid eq_first eq_data[*]}]
set_output_delay {*}$outside -max $top_share $equalized
set_output_delay {*}$outside -min 0.0 $equalized

# SQUARED ERROR
set error [get_ports {err_valid err_sq[*]}]
set_output_delay {*}$outside -max $top_share $error
set_output_delay {*}$outside -min 0.0 $error

# RESET
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$outside -max $top_share [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
} else {
    # Functional mode holds the scan enable low. The layout flow leaves it free and timed,
    # so that the enable gets its buffer tree and the shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}
