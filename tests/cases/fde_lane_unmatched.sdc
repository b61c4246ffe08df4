# A budget on a port that the lane does not have.
set_input_delay -clock clk -max 100.0 [get_ports cfg_gain]
