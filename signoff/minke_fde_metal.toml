include = ["signoff/minke_fde_metal.limits.toml", "signoff/minke_fde_bumps.toml"]
design = "metal/design.json"

[vars]
lane = "build/fde_lane_spares"

[files]
synth = "build/minke_fde_metal/synth/minke_fde.v"
def = "build/minke_fde_metal/results/asap7/minke_fde/base/6_final.def"
gds = "build/minke_fde_metal/results/asap7/minke_fde/base/6_final.gds"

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

# METAL-ONLY CHANGE
# The change is drawn in V1 to V3 and M2 to M4 on release 1.3's routed top. Every cell,
# its place, size and threshold voltage, and the fill are release 1.3's, and so are M1,
# the grid and lane-crossing layers above M4.
[frozen]
start = "build/minke_fde_spares/results/asap7/minke_fde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.4 is a metal-only change of release 1.3, which must reuse every base mask"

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
