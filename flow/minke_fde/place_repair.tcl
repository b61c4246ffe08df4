# SETUP REPAIR
# The top is mostly long wires between its strips, and repair_design only mends their
# slew and load, with the smallest buffers that do. Setup is repaired here, before
# legalization, so that the placement is judged with the drive strengths and repeaters
# that it will keep. The buffers added inside a strip join its fence before the
# legalizer runs.
log_cmd estimate_parasitics -placement
repair_timing_helper -setup
