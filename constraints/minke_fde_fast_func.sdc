# CLOCKS
# Both clocks come from one source and are phase-aligned, so paths between them are
# timed as synchronous paths.
create_clock -name clk -period 800.0 [get_ports clk]
create_clock -name axi_clk -period 1600.0 [get_ports axi_clk]
set_clock_uncertainty -setup 27.0 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk axi_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM READ
# The reference SRAM view is typical only. Its clock-to-output is timed late at 1.45
# times the typical figure, the ratio of the kit's SS to TT cells, and early 10% fast.
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# RECEIVED SPECTRUM
set received [get_ports {rx_valid rx_first rx_cef rx_data[*]}]
set_input_delay {*}$core -max 400.0 $received
set_input_delay {*}$core -min 0.0 $received

# DECISION SPECTRUM
set decision [get_ports {dec_valid dec_first dec_data[*]}]
set_input_delay {*}$core -max 480.0 $decision
set_input_delay {*}$core -min 0.0 $decision

# EQUALIZED SPECTRUM
set equalized [get_ports {eq_valid eq_first eq_data[*] eq_nvar[*]}]
set_output_delay {*}$core -max 400.0 $equalized
set_output_delay {*}$core -min 0.0 $equalized

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$register -max 800.0 $axi_inputs
set_input_delay {*}$register -min 0.0 $axi_inputs
set_output_delay {*}$register -max 800.0 $axi_outputs
set_output_delay {*}$register -min 0.0 $axi_outputs

# RESETS
set_input_delay {*}$core -max 400.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$register -max 400.0 [get_ports axi_rst_n]
set_input_delay {*}$register -min 0.0 [get_ports axi_rst_n]

# SCAN
# Chains 0 to 17 are on clk (four for each lane, then the top's two) and chain 18 on axi_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core -max 400.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 400.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max 400.0 [get_ports {scan_in[18]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$register -max 400.0 [get_ports {scan_out[18]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[18]}]
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$core -max 400.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
} else {
    # Functional mode holds the scan enable low. The layout flow leaves it free and timed,
    # so that the enable gets its buffer tree and the shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}
