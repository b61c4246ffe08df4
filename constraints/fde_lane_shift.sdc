# CLOCK
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM READ
# Typical-only SRAM view, timed as in the functional mode.
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# SCAN ENABLE
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
# As in the functional mode, the top takes 55% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 5500.0

# SCAN CHAINS
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# DATA PORTS
set inputs [get_ports {rx_valid rx_first rx_cef rx_data[*] ref_valid ref_data[*] cfg_step[*] cfg_nvar[*] cfg_update_en cfg_eq_en rst_n}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [get_ports {eq_valid eq_first eq_data[*] err_valid err_sq[*]}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0.0 $outputs
