include = "signoff/fde_lane_spares.limits.toml"
design = "fast/fde_lane.json"

[files]
synth = "build/fde_lane_spares/synth/fde_lane.v"
def = "build/fde_lane_spares/results/asap7/fde_lane/base/6_final.def"
gds = "build/fde_lane_spares/results/asap7/fde_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

# The bench is the top's, whose reference memories stand around the lane.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/fde_lane_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# PORT BUDGETS
# The top takes 55% of the 800 ps period on each boundary path and the lane 45%, counted
# from the mean clock arrival at the lane's registers.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SAME PLACE IN THE CHIP
# The spares lane is built again from synthesis, and keeps the ports, pin shapes, pin order
# and outline of the ECO'd lane of release 1.0.
[frozen]
start = "build/fde_lane_eco/results/asap7/fde_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
