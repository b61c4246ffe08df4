#!/usr/bin/env python3
"""Bump map of the top: source points for sign-off's drop analysis and the flow's estimate."""

import argparse
import math
import re
import sys


def read_def(path):
    """Die box and the M9 strap centre lines of each supply net, in microns."""
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    special = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                special = False
            elif special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                shape = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape and net in straps:
                    width, x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    if x1 == x2:
                        straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
    if units is None or die is None:
        sys.exit(f"FAIL {path}: no units or die area")
    for name, found in straps.items():
        if not found:
            sys.exit(f"FAIL {path}: no M9 straps on {name}")
    return die, straps


def lattice(die, pitch, pad, origin):
    """Lattice points of both rails on a checkerboard whose step is the pitch over root two.

    Each rail then has one pad for every pitch x pitch of area, and every point inside the
    lattice lies within one step of a pad of each rail. Without an origin the lattice is
    centred, its first and last columns and rows as far from the die's edges.
    """
    step = pitch / math.sqrt(2)
    half = pad / 2
    width = die[2] - die[0]
    height = die[3] - die[1]
    if origin is None:
        # The counts that bring the end columns and rows nearest the edges. Ends that fall
        # outside the die are held half a pad inside it, as every pad is.
        columns = int(math.floor(width / step + 0.5)) + 1
        rows = int(math.floor(height / step + 0.5)) + 1
        origin = ((width - (columns - 1) * step) / 2, (height - (rows - 1) * step) / 2)
    else:
        columns = int(math.floor((width - origin[0]) / step)) + 1
        rows = int(math.floor((height - origin[1]) / step)) + 1
    sites = []
    for column in range(columns):
        for row in range(rows):
            x = min(max(origin[0] + column * step, half), width - half)
            y = min(max(origin[1] + row * step, half), height - half)
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            sites.append((net, x, y))
    return sites


def touches(x, y, half, keepout):
    return x + half > keepout[0] and x - half < keepout[2] and y + half > keepout[1]


def place_pads(die, sites, pad, keepout):
    """Pads that would touch the keep-out move to its nearest side."""
    half = pad / 2
    pads = {"VDD": [], "VSS": []}
    for net, x, y in sites:
        if touches(x, y, half, keepout):
            moves = [(keepout[0] - half, y), (keepout[2] + half, y), (x, keepout[1] - half)]
            x, y = min(moves, key=lambda point: math.hypot(point[0] - x, point[1] - y))
        pads[net].append((die[0] + x, die[1] + y))
    return pads


def gap(first, second, pad):
    """Distance between the edges of two square pads, zero where they touch or overlap."""
    return math.hypot(max(abs(first[0] - second[0]) - pad, 0.0), max(abs(first[1] - second[1]) - pad, 0.0))


def nearest_clear(point, placed, zone, bounds, pad, spacing):
    """Nearest centre to a point where a pad keeps clear of the zone and of every placed pad.

    The free area is bounded by straight lines (the die, the zone and the sides of each pad
    grown by its clearance) and by arcs round each pad's corners, so the nearest free point is
    the foot of the point on one of them or a crossing of two.
    """
    half = pad / 2
    reach = pad + spacing
    columns = [bounds[0], bounds[2], zone[0] - half, zone[2] + half]
    rows = [bounds[1], bounds[3], zone[1] - half]
    circles = []
    for x, y in placed:
        columns += [x - reach, x + reach]
        rows += [y - reach, y + reach]
        if spacing > 0:
            circles += [(x + dx, y + dy) for dx in (-pad, pad) for dy in (-pad, pad)]

    px, py = point
    candidates = [(px, py)]
    candidates += [(x, py) for x in columns] + [(px, y) for y in rows]
    candidates += [(x, y) for x in columns for y in rows]
    for cx, cy in circles:
        length = math.hypot(px - cx, py - cy)
        if length > 0:
            candidates += [(cx + sign * spacing * (px - cx) / length, cy + sign * spacing * (py - cy) / length) for sign in (1, -1)]
        for x in columns:
            if abs(x - cx) <= spacing:
                rise = math.sqrt(spacing ** 2 - (x - cx) ** 2)
                candidates += [(x, cy + rise), (x, cy - rise)]
        for y in rows:
            if abs(y - cy) <= spacing:
                run = math.sqrt(spacing ** 2 - (y - cy) ** 2)
                candidates += [(cx + run, y), (cx - run, y)]
    for index, (ax, ay) in enumerate(circles):
        for bx, by in circles[index + 1:]:
            apart = math.hypot(bx - ax, by - ay)
            if 0 < apart <= 2 * spacing:
                along = apart / 2
                across = math.sqrt(max(spacing ** 2 - along ** 2, 0.0))
                mx, my = (ax + bx) / 2, (ay + by) / 2
                ux, uy = (bx - ax) / apart, (by - ay) / apart
                candidates += [(mx - uy * across, my + ux * across), (mx + uy * across, my - ux * across)]

    # A crossing found in floating point may lie a hair inside the boundary it sits on.
    tolerance = 1e-6
    for x, y in sorted(candidates, key=lambda c: (round(math.hypot(c[0] - px, c[1] - py), 6), c[0], c[1])):
        if not (bounds[0] - tolerance <= x <= bounds[2] + tolerance and bounds[1] - tolerance <= y <= bounds[3] + tolerance):
            continue
        if touches(x, y, half - tolerance, zone):
            continue
        if all(gap((x, y), other, pad) >= spacing - tolerance for other in placed):
            return x, y
    return None


def place_clear(die, sites, pad, spacing, zone):
    """Pads that would touch the zone move to the nearest place clear of it and of every other pad."""
    half = pad / 2
    bounds = (half, half, die[2] - die[0] - half, die[3] - die[1] - half)
    kept = [(net, x, y) for net, x, y in sites if not touches(x, y, half, zone)]
    moved = [(net, x, y) for net, x, y in sites if touches(x, y, half, zone)]
    placed = [(x, y) for net, x, y in kept]
    pads = {"VDD": [], "VSS": []}
    for net, x, y in kept:
        pads[net].append((die[0] + x, die[1] + y))
    for net, x, y in moved:
        clear = nearest_clear((x, y), placed, zone, bounds, pad, spacing)
        if clear is None:
            sys.exit(f"FAIL pad {net} at ({die[0] + x:.2f}, {die[1] + y:.2f}): no place clear of the keep-out and the other pads")
        placed.append(clear)
        pads[net].append((die[0] + clear[0], die[1] + clear[1]))
    return pads


def grid_zone(die, straps, keepout):
    """The keep-out grown to where the straps that reach into it stop, relative to the die.

    The grid stops short of the halo, and a pad takes current only from straps that run the
    whole height of it, so a pad in that gap would have none of the cut straps to land on.
    """
    left, bottom, right, top = keepout
    for found in straps.values():
        for x, low, high, width in found:
            reaches = x - width / 2 - die[0] < keepout[2] and x + width / 2 - die[0] > keepout[0]
            if reaches and high - die[1] < keepout[3]:
                left = min(left, x - width / 2 - die[0])
                right = max(right, x + width / 2 - die[0])
                bottom = min(bottom, high - die[1])
    return left, bottom, right, top


def farthest_source(die, pads, points, pad, keepout, grid=1.0):
    """Largest distance from a point of the die outside the keep-out to a source point of a rail.

    Each pad's source points lie within its box, so a pad whose box is farther than the
    nearest source point found so far is not searched.
    """
    half = pad / 2
    groups = [[(x, y) for x, y in points if abs(x - px) <= half and abs(y - py) <= half] for px, py in pads]
    groups = [(centre, group) for centre, group in zip(pads, groups) if group]
    worst = (0.0, None)
    x = die[0]
    while x <= die[2]:
        y = die[1]
        while y <= die[3]:
            if not (keepout[0] <= x <= keepout[2] and y >= keepout[1]):
                near = sorted((math.hypot(max(abs(x - px) - half, 0.0), max(abs(y - py) - half, 0.0)), group) for (px, py), group in groups)
                distance = math.inf
                for bound, group in near:
                    if bound >= distance:
                        break
                    distance = min(distance, min(math.hypot(x - sx, y - sy) for sx, sy in group))
                if distance > worst[0]:
                    worst = (distance, (x, y))
            y += grid
        x += grid
    return worst


def farthest(die, pads, keepout, grid=1.0):
    """Largest distance from a point of the die outside the keep-out to a pad centre of a rail."""
    worst = (0.0, None)
    x = die[0]
    while x <= die[2]:
        y = die[1]
        while y <= die[3]:
            if not (keepout[0] <= x <= keepout[2] and y >= keepout[1]):
                distance = min(math.hypot(x - px, y - py) for px, py in pads)
                if distance > worst[0]:
                    worst = (distance, (x, y))
            y += grid
        x += grid
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a routed or floorplanned top DEF with its grid")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each rail's bumps, um")
    parser.add_argument("--pad", type=float, required=True, help="side of a bump's pad, um")
    lattice_place = parser.add_mutually_exclusive_group(required=True)
    lattice_place.add_argument("--origin", type=float, nargs=2, help="first lattice point, um from the die's corner")
    lattice_place.add_argument("--centre", action="store_true", help="centre the lattice on the die")
    parser.add_argument("--keepout", type=float, nargs=3, required=True, help="width, height and halo of the north keep-out, um")
    parser.add_argument("--keepout-rule", choices=("side", "clear"), default="side",
                        help="a pad that touches the keep-out moves to its nearest side, or to the nearest place clear of "
                             "the halo, of the grid's gap round it and of every other pad")
    parser.add_argument("--spacing", type=float, help="least space between the edges of two pads, um (default an eighth of the pad)")
    parser.add_argument("--contact-step", type=float, default=4.0, help="spacing of source points along a strap, um")
    parser.add_argument("--toml", help="signoff power sources to write")
    parser.add_argument("--vsrc", help="folder for the flow's drop estimate sources, NET.vsrc")
    parser.add_argument("--volts", type=float, default=0.7)
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    centre = (die[0] + die[2]) / 2
    keep_width, keep_height, halo = arguments.keepout
    keepout = (centre - keep_width / 2 - halo - die[0], die[3] - keep_height - halo - die[1],
               centre + keep_width / 2 + halo - die[0], die[3] - die[1])
    # The kit has no bump rules for a flip-chip grid, so the spacing is a plain eighth of the
    # pad. Release 1.0's closest pads, moved beside the keep-out, are 3.5 um apart.
    spacing = arguments.pad / 8 if arguments.spacing is None else arguments.spacing
    sites = lattice(die, arguments.pitch, arguments.pad, arguments.origin)
    if arguments.keepout_rule == "side":
        pads = place_pads(die, sites, arguments.pad, keepout)
    else:
        pads = place_clear(die, sites, arguments.pad, spacing, grid_zone(die, straps, keepout))
    absolute_keepout = (keepout[0] + die[0], keepout[1] + die[1], keepout[2] + die[0], keepout[3] + die[1])
    failures = []

    # SPACING
    every = [(net, where) for net in ("VDD", "VSS") for where in pads[net]]
    closest = None
    for index, (first_net, first) in enumerate(every):
        for second_net, second in every[index + 1:]:
            apart = math.hypot(first[0] - second[0], first[1] - second[1])
            # To the nanometre, since a moved pad sits at exactly the spacing
            edges = round(gap(first, second, arguments.pad), 3)
            pair = f"{first_net} at ({first[0]:.2f}, {first[1]:.2f}) and {second_net} at ({second[0]:.2f}, {second[1]:.2f}), {apart:.1f} um apart"
            pair += f", edges {edges:.1f} um apart" if edges > 0 else ", overlapping"
            if edges < spacing:
                failures.append(f"FAIL pads {pair}, against a spacing of {spacing:g} um ({arguments.pad:g} + {spacing:g} um side by side)")
            if closest is None or (edges, apart) < closest[0]:
                closest = ((edges, apart), pair)
    if closest:
        print(f"Closest pads: {closest[1]} (spacing at least {spacing:g} um)")

    # SOURCE POINTS
    # A pad touches every M9 strap of its net that lies wholly under it, along its height.
    half = arguments.pad / 2
    offsets = []
    offset = -half + arguments.contact_step / 2
    while offset < half:
        offsets.append(offset)
        offset += arguments.contact_step
    points = {}
    for net, centres in pads.items():
        points[net] = []
        for px, py in centres:
            under = [x for x, low, high, width in straps[net] if px - half <= x - width / 2 and x + width / 2 <= px + half and low <= py - half and py + half <= high]
            if not under:
                failures.append(f"FAIL pad {net} at ({px:.2f}, {py:.2f}): no M9 strap of its net under it")
            for x in under:
                for dy in offsets:
                    points[net].append((x, py + dy))

    for net, centres in pads.items():
        distance, where = farthest(die, centres, absolute_keepout)
        print(f"{net}: {len(centres)} pads, {len(points[net])} source points, farthest point {distance:.1f} um from a pad centre at ({where[0]:.0f}, {where[1]:.0f})")
    for net, centres in pads.items():
        distance, where = farthest_source(die, centres, points[net], arguments.pad, absolute_keepout)
        print(f"{net}: farthest point {distance:.1f} um from a source point at ({where[0]:.0f}, {where[1]:.0f})")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)

    if arguments.toml:
        with open(arguments.toml, "w") as stream:
            stream.write("# Generated by scripts/bump_map.py (make minke_fde-bumps); do not edit.\n")
            stream.write(f"# Bumps of {arguments.pad:g} um pads, each rail's {arguments.pitch:g} um apart on a checkerboard with\n")
            stream.write("# the other rail's. Each pad is given as points on the M9 straps of its net under it.\n")
            stream.write("[power]\n")
            for net in ("VDD", "VSS"):
                stream.write(f"sources.{net} = [\n")
                for x, y in points[net]:
                    stream.write(f'    ["M9", {x:.3f}, {y:.3f}],\n')
                stream.write("]\n")
    if arguments.vsrc:
        for net in ("VDD", "VSS"):
            volts = arguments.volts if net == "VDD" else 0.0
            with open(f"{arguments.vsrc}/{net}.vsrc", "w") as stream:
                for px, py in pads[net]:
                    stream.write(f"{px:.3f}, {py:.3f}, {arguments.pad:g}, {volts:g}\n")


if __name__ == "__main__":
    main()
