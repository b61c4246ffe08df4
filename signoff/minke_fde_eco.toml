include = ["signoff/minke_fde.limits.toml", "signoff/minke_fde_bumps.toml"]
design = "eco/design.json"

# The frozen top, the top's ECO build, and the ECO'd lane under it. The top's own
# netlist is the frozen top's.
[vars]
frozen = "build/minke_fde/results/asap7/minke_fde/base"
synth = "build/minke_fde/synth/minke_fde.v"
eco = "build/minke_fde_eco"
lane = "build/fde_lane_eco"
lane_report = "build/signoff/fde_lane_eco/report.json"

[files]
synth = "$synth"
def = "$eco/results/asap7/minke_fde/base/6_final.def"
gds = "$eco/results/asap7/minke_fde/base/6_final.gds"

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
report = "$lane_report"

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

# FROZEN TOP
# The ECO changes only the lanes' contents, so the top keeps its ports, pins, pin order,
# outline, netlist and placement exactly, and its DEF is the frozen top's own. Sign-off
# refuses to compare a layout with an equal copy of itself, so this table reads the
# frozen top's netlist for ports and connections, and make minke_fde-eco-check holds the
# DEF, and with it pins, pin order, outline and placement, to the frozen top's byte for
# byte.
[frozen]
start = "$frozen/6_final.v"
keep = ["ports", "netlist"]

# POWER
# The bump map is the frozen top's. Each lane copy carries the power of the ECO'd lane's
# own run, so no macro_mw entry is given for it.

# LANE LOAD
# As for the frozen top: the macro power less the two reference SRAMs' 18 mW, shared over
# four lanes, is at least the 20 mW of a lane's SRAMs whenever each lane carries its own
# run's power.
[[goal]]
figure = "lane_load_mw"
value = "(macro_power_mw - 18.0) / 4"
min = 20.0
