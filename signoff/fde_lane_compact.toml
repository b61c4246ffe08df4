include = "signoff/fde_lane_compact.limits.toml"
design = "compact/fde_lane.json"

[vars]
build = "build/fde_lane_compact"

[files]
synth = "$build/synth/fde_lane.v"
def = "$build/results/asap7/fde_lane/base/6_final.def"
gds = "$build/results/asap7/fde_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

# The bench is the top's, whose reference memories stand around the lane.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/fde_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# PORT BUDGETS
# As for release 1.0: the top takes 55% of the period on each boundary path and the lane
# 45%, counted from the mean clock arrival at the lane's registers.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.48889]
output_ns = [0.0, 0.48889]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SAME PORTS AS RELEASE 1.3
# The compact lane is built again from synthesis in a smaller outline, so its outline and
# pin positions change by design. Its ports and their order are release 1.3's lane's.
[frozen]
start = "build/fde_lane_spares/results/asap7/fde_lane/base/6_final.def"
keep = ["ports", "pin_order"]
