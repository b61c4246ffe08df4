include = ["signoff/minke_fde_spares.limits.toml", "signoff/minke_fde_bumps.toml"]
design = "fast/design.json"

[vars]
lane = "build/fde_lane_spares"

[files]
synth = "build/minke_fde_spares/synth/minke_fde.v"
def = "build/minke_fde_spares/results/asap7/minke_fde/base/6_final.def"
gds = "build/minke_fde_spares/results/asap7/minke_fde/base/6_final.gds"

# MACROS
# The lane's SRAMs are inside its hardened view, and still need their entry at this level.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fde_lane"
lef = "$lane/views/fde_lane.lef"
gds = "$lane/results/asap7/fde_lane/base/6_final.gds"
# timing views from the lane's sign-off extraction, written after its sign-off run
lib = { slow = "$lane/signoff_views/fde_lane_SS.lib", typical = "$lane/signoff_views/fde_lane_TT.lib", fast = "$lane/signoff_views/fde_lane_FF.lib" }
report = "build/signoff/fde_lane_spares/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/minke_fde_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minke_fde_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties the scan outputs low"

# SAME PLACE IN THE CHIP
# The spares top is built again from synthesis, and keeps the ports, pin shapes, pin order
# and outline of the ECO'd top of release 1.0.
[frozen]
start = "build/minke_fde_eco/results/asap7/minke_fde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER
# The bump map is release 1.0's. Each lane copy carries the power of the spares lane's own
# run, so no macro_mw entry is given for it.

# LANE LOAD
# As for release 1.0: the macro power less the two reference SRAMs' 18 mW, shared over
# four lanes, is at least the 20 mW of a lane's SRAMs whenever each lane carries its own
# run's power.
[[goal]]
figure = "lane_load_mw"
value = "(macro_power_mw - 18.0) / 4"
min = 20.0
