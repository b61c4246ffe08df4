"""Compare two GDS files mask by mask: every layer outside the allowed ones must be equal.

Cells are compared by name and content, the top cell's instances and shapes as lists, and
wherever the top cells differ the merged geometry of each held layer is compared inside the
bounding box of the difference. A via placed inside a pin then counts as no change of the
pin's metal, as on the mask.
"""
import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"MASKS FAIL: {message}")


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def cell_shapes(layout, cell, keys):
    shapes = {}
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        if key[0] in keys:
            continue
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[key] = found
    return shapes


def instances(layout, cell):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.cplx_trans}" for inst in cell.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allowed", nargs="+", type=int, required=True, help="GDS layer numbers that may change")
    parser.add_argument("--names", default="", help="GDS layer number=name pairs for the report")
    arguments = parser.parse_args()
    names = dict(item.split("=") for item in arguments.names.split(",") if item)
    allowed = set(arguments.allowed)
    before, after = db.Layout(), db.Layout()
    before.read(arguments.before)
    after.read(arguments.after)
    top_before, top_after = before.top_cell(), after.top_cell()
    faults = 0

    # CELLS BELOW THE TOP
    # Standard cells, lanes and vias must be the same cells with the same content.
    cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    for name in sorted(cells_before.keys() & cells_after.keys()):
        if cell_shapes(before, cells_before[name], set()) != cell_shapes(after, cells_after[name], set()) \
                or instances(before, cells_before[name]) != instances(after, cells_after[name]):
            fail(f"cell {name} differs")
            faults += 1
    print(f"cells below the top: {len(cells_before)} before, {len(cells_after)} after, "
          f"{len(cells_before.keys() - cells_after.keys())} gone, {len(cells_after.keys() - cells_before.keys())} new")

    # TOP CELL
    # Shapes of the top cell itself on held layers must be equal as lists.
    own_before = cell_shapes(before, top_before, allowed)
    own_after = cell_shapes(after, top_after, allowed)
    for key in sorted(own_before.keys() | own_after.keys()):
        if own_before.get(key, []) != own_after.get(key, []):
            fail(f"the top's own shapes on {key[0]}/{key[1]} differ")
            faults += 1

    # INSTANCES OF THE TOP
    # Instances that differ are vias of changed nets, or a cell that moved. Their boxes are
    # the windows in which the merged layers are compared.
    listed_before = instances(before, top_before)
    listed_after = instances(after, top_after)
    windows = db.Region()
    changed = 0
    for layout, cell, other in ((before, top_before, set(listed_after)), (after, top_after, set(listed_before))):
        for inst in cell.each_inst():
            text = f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.cplx_trans}"
            if text not in other:
                changed += 1
                box = inst.bbox()
                margin = int(0.05 / layout.dbu)
                windows.insert(db.Box(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin))
    windows.merge()
    print(f"top instances: {len(listed_before)} before, {len(listed_after)} after, {changed} differ, "
          f"{windows.count()} windows")

    # MERGED LAYERS IN THE WINDOWS
    keys = {layer_key(before, i) for i in before.layer_indexes()} | {layer_key(after, i) for i in after.layer_indexes()}
    held = sorted(key for key in keys if key[0] not in allowed)
    checked = 0
    for key in held:
        index_before = before.find_layer(key[0], key[1])
        index_after = after.find_layer(key[0], key[1])
        region_before = db.Region()
        region_after = db.Region()
        for box in windows.each():
            if index_before is not None:
                region_before.insert(db.Region(before.begin_shapes_touching(top_before, index_before, box.bbox())) & db.Region(box))
            if index_after is not None:
                region_after.insert(db.Region(after.begin_shapes_touching(top_after, index_after, box.bbox())) & db.Region(box))
        difference = region_before ^ region_after
        checked += 1
        if not difference.is_empty():
            first = difference.bbox()
            fail(f"layer {names.get(str(key[0]), key[0])} ({key[0]}/{key[1]}) differs in {difference.count()} places, "
                 f"first near ({first.left * before.dbu:.3f}, {first.bottom * before.dbu:.3f}) um")
            faults += 1
    print(f"held layers compared in the windows: {checked}")
    if faults:
        print(f"MASKS FAIL: {faults} differences on held layers")
        sys.exit(1)
    print("MASKS PASS: every layer but " + ", ".join(names.get(str(n), str(n)) for n in sorted(allowed)) + " is unchanged")


if __name__ == "__main__":
    main()
