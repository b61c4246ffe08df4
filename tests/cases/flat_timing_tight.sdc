# Bad case for flat timing: 300 ps more setup uncertainty on the core clock than the
# specification's, which no path of the design can absorb.
set_clock_uncertainty -setup 327 [get_clocks clk]
