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


def place_pads(die, pitch, pad, origin, keepout):
    """Pad centres of each rail on a checkerboard whose step is the pitch over root two.

    Each rail then has one pad for every pitch x pitch of area, and every point inside the
    lattice lies within one step of a pad of each rail. Pads that would touch the keep-out
    move to its nearest side.
    """
    step = pitch / math.sqrt(2)
    half = pad / 2
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(math.floor((width - origin[0]) / step)) + 1
    rows = int(math.floor((height - origin[1]) / step)) + 1
    pads = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            x = min(max(origin[0] + column * step, half), width - half)
            y = min(max(origin[1] + row * step, half), height - half)
            if x + half > keepout[0] and x - half < keepout[2] and y + half > keepout[1]:
                moves = [(keepout[0] - half, y), (keepout[2] + half, y), (x, keepout[1] - half)]
                x, y = min(moves, key=lambda point: math.hypot(point[0] - x, point[1] - y))
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            pads[net].append((die[0] + x, die[1] + y))
    return pads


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
    parser.add_argument("--origin", type=float, nargs=2, required=True, help="first lattice point, um from the die's corner")
    parser.add_argument("--keepout", type=float, nargs=3, required=True, help="width, height and halo of the north keep-out, um")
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
    pads = place_pads(die, arguments.pitch, arguments.pad, arguments.origin, keepout)
    absolute_keepout = (keepout[0] + die[0], keepout[1] + die[1], keepout[2] + die[0], keepout[3] + die[1])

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
                sys.exit(f"FAIL pad {net} at ({px:.2f}, {py:.2f}): no M9 strap of its net under it")
            for x in under:
                for dy in offsets:
                    points[net].append((x, py + dy))

    for net, centres in pads.items():
        distance, where = farthest(die, centres, absolute_keepout)
        print(f"{net}: {len(centres)} pads, {len(points[net])} source points, farthest point {distance:.1f} um from a pad centre at ({where[0]:.0f}, {where[1]:.0f})")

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
