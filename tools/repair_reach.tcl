# The layout tool's setup repair goes by the worst end and stops once that end can't
# meet. With scan_en left free in the flow's constraints, its paths to the clock gates
# and scan enables miss by more than repair can mend, though sign-off times them in shift
# mode alone, so the repair is told to close every other end within reach too.
set_opt_config -close_reachable 1
