include = ["signoff/minke_fde.limits.toml", "signoff/minke_fde_bumps.toml"]
design = "design.json"

[files]
synth = "build/minke_fde/synth/minke_fde.v"
def = "build/minke_fde/results/asap7/minke_fde/base/6_final.def"
gds = "build/minke_fde/results/asap7/minke_fde/base/6_final.gds"

# MACROS
# The lane's SRAMs are inside its hardened view, and still need their entry at this level.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fde_lane"
lef = "build/fde_lane/views/fde_lane.lef"
gds = "build/fde_lane/results/asap7/fde_lane/base/6_final.gds"
# timing views from the lane's sign-off extraction, written after its sign-off run
lib = { slow = "build/fde_lane/signoff_views/fde_lane_SS.lib", typical = "build/fde_lane/signoff_views/fde_lane_TT.lib", fast = "build/fde_lane/signoff_views/fde_lane_FF.lib" }
report = "build/signoff/fde_lane/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/minke_fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minke_fde_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties the scan outputs low"

# POWER
# The bump map is in its own file, which scripts/bump_map.py writes from the routed grid:
# 16 um pads, each rail's 50 um apart, on a checkerboard with the other rail's. Each lane
# copy carries the power of the lane's own run, so no macro_mw entry is given for it.

# LANE LOAD
# The lanes' current must flow in the top's grid. Their SRAMs alone draw 20 mW a lane, so
# the macro power less the two reference SRAMs' 18 mW, shared over four lanes, is at least
# that whenever each lane carries its own run's power, and near zero when it carries none.
[[goal]]
figure = "lane_load_mw"
value = "(macro_power_mw - 18.0) / 4"
min = 20.0
