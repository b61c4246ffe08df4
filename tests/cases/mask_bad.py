"""Two bad copies of a metal top's GDS for the mask check.

One has an extra M1 rectangle in the top cell. In the other, one V1 via of the change is
moved 27 nm along the M2 track, so that its M1 enclosure leaves the pin that it lands on.
"""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--extra-m1", required=True)
parser.add_argument("--moved-via", required=True)
arguments = parser.parse_args()

# EXTRA M1
layout = db.Layout()
layout.read(arguments.after)
top = layout.top_cell()
m1 = layout.layer(19, 0)
centre = top.bbox().center()
top.shapes(m1).insert(db.Box(centre.x, centre.y, centre.x + int(0.018 / layout.dbu), centre.y + int(0.1 / layout.dbu)))
layout.write(arguments.extra_m1)

# MOVED VIA
before = db.Layout()
before.read(arguments.before)
old = {f"{before.cell(i.cell_index).name} {i.trans}" for i in before.top_cell().each_inst()}
layout = db.Layout()
layout.read(arguments.after)
top = layout.top_cell()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.endswith("VIA12") and f"{name} {inst.trans}" not in old:
        inst.transform(db.Trans(int(0.027 / layout.dbu), 0))
        print(f"moved {name} at {inst.trans}")
        break
else:
    raise SystemExit("no new V1 via to move")
layout.write(arguments.moved_via)
