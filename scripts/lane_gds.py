#!/usr/bin/env python3
"""Copy a hardened block's GDS with its via cells renamed after the block."""

import argparse

import klayout.db as db

# The layout flow streams each via of a design as a cell named VIA_<via>, and names its
# generated vias by their cut array alone. The same name can therefore stand for two
# different vias in the block and in the top, and the merge adds both sets of shapes to
# one cell. The block's vias get the block's name in front, so that they stay apart.
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1
if renamed == 0:
    raise SystemExit(f"no via cell in {arguments.source}")
layout.write(arguments.target)
print(f"{top.name}: {renamed} via cells renamed")
