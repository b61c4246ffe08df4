# Bad case for the clock skew check: the clock root buffer of u_lane2 takes 300 ps, so
# that lane's registers are clocked far behind the top's registers at its pins.
set_assigned_delay -cell -from [get_pins u_lane2/clkbuf_0_clk/A] -to [get_pins u_lane2/clkbuf_0_clk/Y] 300
