include = "signoff/fde_lane.limits.toml"
design = "eco/fde_lane.json"

# The frozen lane, and the ECO's build on it.
[vars]
frozen = "build/fde_lane/results/asap7/fde_lane/base"
eco = "build/fde_lane_eco"

# The layout keeps the frozen structure of every operator that the ECO leaves alone, so
# equivalence compares it with the frozen synthesis patched as the layout was, and not
# with the ECO'd synthesis, which may build such an operator another way.
[files]
synth = "$eco/synth_patched/fde_lane.v"
def = "$eco/results/asap7/fde_lane/base/6_final.def"
gds = "$eco/results/asap7/fde_lane/base/6_final.gds"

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
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first global placement, and the ECO's new flops join the shortest chains"

# PORT BUDGETS
# As for the frozen lane: the top takes 55% of the period on each boundary path and the
# lane 45%, counted from the mean clock arrival at the lane's registers.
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

# FROZEN LANE
# The lane keeps its ports, pin shapes, pin order and outline. Cells may be added,
# removed, resized and moved, within the share below.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# At least 97% of the frozen lane's cells stay where they were: neither moved nor
# removed, counted against the frozen lane's placed cells.
[[goal]]
figure = "unmoved_share"
value = "1 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
min = 0.97
