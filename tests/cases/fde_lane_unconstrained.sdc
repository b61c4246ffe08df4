# The squared-error outputs lose their output delays, so their registers' paths to the
# ports go unconstrained.
unset_output_delay -clock clk [get_ports {err_sq[*]}]
