include = ["signoff/minke_fde_compact.limits.toml", "signoff/minke_fde_compact_bumps.toml"]
design = "compact/design.json"

[vars]
build = "build/minke_fde_compact"
lane = "build/fde_lane_compact"

[files]
synth = "$build/synth/minke_fde.v"
def = "$build/results/asap7/minke_fde/base/6_final.def"
gds = "$build/results/asap7/minke_fde/base/6_final.gds"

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
report = "build/signoff/fde_lane_compact/report.json"

# MODES
# Without the flow's switch the compact constraints are release 1.0's functional ones.
[[mode]]
name = "func"
sdc = ["constraints/minke_fde_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minke_fde_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties the scan outputs low"

# SAME PORTS AS RELEASE 1.4
# The compact top is built again from synthesis in a smaller outline, so its outline and
# pin positions change by design. Its ports and their order are release 1.4's top's.
[frozen]
start = "build/minke_fde_metal/results/asap7/minke_fde/base/6_final.def"
keep = ["ports", "pin_order"]

# POWER
# The bump map is the compact die's own, centred on it. Each lane copy carries the power
# of the compact lane's own run, so no macro_mw entry is given for it.

# LANE LOAD
# As for release 1.0: the macro power less the two reference SRAMs' 18 mW, shared over
# four lanes, is at least the 20 mW of a lane's SRAMs whenever each lane carries its own
# run's power.
[[goal]]
figure = "lane_load_mw"
value = "(macro_power_mw - 18.0) / 4"
min = 20.0
