#!/usr/bin/env python3
"""Hold a placed DEF of fde_lane or minke_fde, and the flow's settings, to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
# Figures of the specification and of the plan's floorplan, power and scan sections.
LANE = "fde_lane"
TOP = "minke_fde"
GRID_X = 0.432
GRID_Y = 2.16
LANE_ASPECT = 1.40
LANE_ASPECT_TOLERANCE = 0.01
LANE_UTILIZATION = 54.0
LANE_UTILIZATION_TOLERANCE = 0.5
TOP_ASPECT = 1.25
TOP_ASPECT_TOLERANCE = 0.001
CHANNEL_LIMIT = 12.0
KEEPOUT = (40.0, 30.0)
KEEPOUT_HALO = 5.0
KEEPOUT_MARGIN = 2.0
LANE_ORIENTATIONS = {"u_lane0": ("N", "north-west"), "u_lane1": ("FN", "north-east"),
                     "u_lane2": ("FS", "south-west"), "u_lane3": ("S", "south-east")}
REFERENCE = "fakeram_256x128"
REFERENCE_ORIENTATION = "FN"
CEF_PATTERN = re.compile(r"cef", re.I)
STRAPS_OVER_SRAM = 2
# The top's M6 and M7 straps of each net over the lanes, derived in the plan.
LANE_FEED_PITCH = 5.4
TOP_LAYER = {LANE: "M5", TOP: "M7"}
TOP_SUPPLY_LAYER = {LANE: "M5", TOP: "M9"}
SUPPLY_PIN_LAYER = {LANE: "M5", TOP: "M9"}
# Farthest that a point of the die outside the keep-out may lie from a contact point of a
# bump pad of each rail, about a step of the checkerboard (the pitch over root two).
BUMP_REACH = 36.0
SIDES = [("west", re.compile(r"rx_")), ("east", re.compile(r"eq_")),
         ("south", re.compile(r"dec_|s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_"))]
LANE_CHAINS = 4
TOP_CHAINS = {16: "clk", 17: "clk", 18: "axi_clk"}
CHAIN_LIMIT = 700
# A derivative whose RTL has one clk flop more than two chains of 700 may set its own limit
# on one clk chain up to this, a load of 7.01 us at 100 MHz within the 8 us the chains are
# sized for.
OWN_CHAIN_LIMIT = 701
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

results = []


def report(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def near(value, target, tolerance=1e-3):
    return abs(value - target) <= tolerance


def on_grid(value, step, tolerance=1e-3):
    return near(value / step, round(value / step), tolerance / step)


# LEF
class Macro:
    def __init__(self, name):
        self.name, self.width, self.height, self.kind = name, 0.0, 0.0, ""
        self.pins = {}  # name: (direction, use, [(layer, x1, y1, x2, y2)])


def read_lefs(paths):
    layers, macros = [], {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"\bTYPE\s+ROUTING\b", match[2]) and match[1] not in layers:
                layers.append(match[1])
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            macro = Macro(match[1])
            body = match[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macro.width, macro.height = float(size[1]), float(size[2])
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            macro.kind = kind[1] if kind else ""
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
                use = re.search(r"\bUSE\s+(\w+)", pin[2])
                shapes, layer = [], None
                for line in pin[2].splitlines():
                    if found := re.match(r"\s*LAYER\s+(\S+)", line):
                        layer = found[1]
                    elif found := re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
                        shapes.append((layer, *map(float, found.groups())))
                macro.pins[pin[1]] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", shapes)
            macros[macro.name] = macro
    return layers, macros


# DEF
def transform(orient, x, y, width, height):
    """A point of a master, placed with its lower left at the origin in the given orientation."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


class Design:
    pass


def read_def(path):
    text = Path(path).read_text()
    design = Design()
    design.name = re.search(r"^DESIGN\s+(\S+)", text, re.M)[1]
    design.unit = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)[1])
    unit = design.unit
    die = list(map(int, re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()))
    design.die = [value / unit for value in die]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found[1] if found else ""

    def statements(name):
        return [part.strip() for part in re.split(r"^\s*-\s", section(name), flags=re.M)[1:]]

    design.rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = int(row[2]), int(row[3]), int(row[5]), int(row[6]), int(row[7]), int(row[8])
        design.rows.append((x / unit, y / unit, (x + count_x * max(step_x, 1)) / unit, y / unit, row[1], count_y, step_y))
    design.tracks = {}
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design.tracks.setdefault((track[5], track[1]), (int(track[2]) / unit, int(track[4]) / unit))

    design.components = {}
    for statement in statements("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design.components[words[0]] = (words[1], (int(place[2]) / unit, int(place[3]) / unit, place[4]) if place else None)

    design.pins = {}
    for statement in statements("PINS"):
        name = statement.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", statement):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py, orient = int(place[1]), int(place[2]), place[3]
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [transform(orient, int(layer[2]), int(layer[3]), 0, 0), transform(orient, int(layer[4]), int(layer[5]), 0, 0)]
                xs = [px + c[0] for c in corners]
                ys = [py + c[1] for c in corners]
                shapes.append((layer[1], min(xs) / unit, min(ys) / unit, max(xs) / unit, max(ys) / unit))
        design.pins[name] = (net[1] if net else None, use[1] if use else "SIGNAL", direction[1] if direction else "INPUT", shapes)

    design.placement_blockages, design.layer_blockages = [], {}
    for statement in statements("BLOCKAGES"):
        rects = [tuple(int(v) / unit for v in rect) for rect in
                 re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        if statement.startswith("LAYER"):
            design.layer_blockages.setdefault(statement.split()[1], []).extend(rects)
        elif statement.startswith("PLACEMENT"):
            design.placement_blockages.extend(rects)

    design.special = {}  # net: [(layer, x1, y1, x2, y2)], vias as points
    for statement in statements("SPECIALNETS"):
        net = statement.split()[0]
        shapes = design.special.setdefault(net, [])
        for segment in re.split(r"\+\s+ROUTED\b|\bNEW\b", statement)[1:]:
            words = re.sub(r"\+\s+SHAPE\s+\S+|\+\s+STYLE\s+\d+|\+\s+MASK\s+\d+", " ", segment).replace(";", " ").split()
            if len(words) < 2 or not re.fullmatch(r"\d+", words[1]):
                continue
            layer, width = words[0], int(words[1]) / unit
            points, last = [], [0, 0]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append((last[0] / unit, last[1] / unit))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                if x1 == x2:
                    shapes.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                else:
                    shapes.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            if len(points) == 1:
                shapes.append(("via", points[0][0], points[0][1], points[0][0], points[0][1]))

    design.nets = {}  # net: [(instance or PIN, pin)]
    design.routed_layers = {}
    design.routed = []
    for statement in statements("NETS"):
        net = statement.split()[0]
        head = statement.split("+")[0]
        design.nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for segment in re.split(r"\+\s+ROUTED\b|\bNEW\b", statement)[1:]:
            words = segment.split()
            if words:
                design.routed_layers[words[0]] = design.routed_layers.get(words[0], 0) + 1
                points, last = [], [0, 0]
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                    last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                    points.append((last[0] / unit, last[1] / unit))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    design.routed.append((words[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return design


# SETTINGS
def read_settings(paths):
    settings = {}
    lines = [line for path in paths for line in Path(path).read_text().splitlines()]
    for line in lines:
        if found := re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line):
            settings[found[1]] = found[2]
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m[1], m[0]), value)
    return settings


def check_setting(settings, name, expected, number=True):
    value = settings.get(name)
    if value is None:
        report(False, f"settings:{name}", "not set")
        return
    if number:
        given = [float(v) for v in value.split()]
        wanted = [float(v) for v in str(expected).split()]
        ok = len(given) == len(wanted) and all(near(a, b) for a, b in zip(given, wanted))
    else:
        ok = value == expected
    report(ok, f"settings:{name}", f"{value}, target {expected}")


# COMMON CHECKS
def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def footprint(place, master):
    width, height = (master.height, master.width) if place[2] in ("E", "W", "FE", "FW") else (master.width, master.height)
    return (place[0], place[1], place[0] + width, place[1] + height)


def check_layers(design, layers, level, settings):
    check_setting(settings, "MAX_ROUTING_LAYER", TOP_LAYER[level], number=False)
    limit = layers.index(TOP_LAYER[level])
    high = sorted({layer for layer in design.routed_layers if layer in layers and layers.index(layer) > limit})
    report(not high, "layers:signal", f"signal wiring up to {TOP_LAYER[level]}" + (f"; found on {', '.join(high)}" if high else ""))
    supply_limit = layers.index(TOP_SUPPLY_LAYER[level])
    used = sorted({shape[0] for shapes in design.special.values() for shape in shapes if shape[0] in layers},
                  key=layers.index)
    high = [layer for layer in used if layers.index(layer) > supply_limit]
    report(bool(used) and not high, "layers:supply", f"supply wiring on {', '.join(used) or 'nothing'}, limit {TOP_SUPPLY_LAYER[level]}")
    pins = sorted({shape[0] for name, pin in design.pins.items() if pin[1] not in ("POWER", "GROUND") for shape in pin[3]})
    high = [layer for layer in pins if layer in layers and layers.index(layer) > limit]
    report(bool(pins) and not high, "layers:pins", f"signal pins on {', '.join(pins)}")
    supply = sorted({shape[0] for pin in design.pins.values() if pin[1] in ("POWER", "GROUND") for shape in pin[3]})
    report(SUPPLY_PIN_LAYER[level] in supply, "layers:supply_pins",
           f"supply pins on {', '.join(supply) or 'nothing'}, expected on {SUPPLY_PIN_LAYER[level]}")


def core_of(design):
    if not design.rows:
        return None
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] + 0.27 * r[5] for r in design.rows))


def utilization(design, macros):
    core = core_of(design)
    area = 0.0
    for name, (master, place) in design.components.items():
        if PHYSICAL.match(master):
            continue
        area += macros[master].width * macros[master].height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100 * area / core_area, core_area


def side_of(design, shape):
    layer, a, b, c, d = shape
    x1, y1, x2, y2 = design.die
    if a <= x1 + 1e-3:
        return "west"
    if c >= x2 - 1e-3:
        return "east"
    if b <= y1 + 1e-3:
        return "south"
    if d >= y2 - 1e-3:
        return "north"
    return "inside"


# SCAN
def trace_chains(design, macros, count, lanes=None):
    """Each chain from scan_in[k] to scan_out[k]: its flops, or a reason it does not close."""
    pins_of = {}
    for net, members in design.nets.items():
        for member in members:
            pins_of[member] = net
    drivers = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            if instance == "PIN":
                if design.pins.get(pin, (None, None, "INPUT"))[2] == "INPUT":
                    drivers[net] = (instance, pin)
            elif instance in design.components:
                master = macros.get(design.components[instance][0])
                if master and pin in master.pins and master.pins[pin][0] == "OUTPUT":
                    drivers[net] = (instance, pin)

    def master_of(instance):
        return macros.get(design.components[instance][0]) if instance in design.components else None

    def outputs(instance):
        master = master_of(instance)
        return [pin for pin, data in master.pins.items() if data[0] == "OUTPUT" and data[1] == "SIGNAL"] if master else []

    def inputs(instance):
        master = master_of(instance)
        return [pin for pin, data in master.pins.items() if data[0] == "INPUT" and data[1] == "SIGNAL"] if master else []

    def is_repeater(instance):
        master = master_of(instance)
        return master is not None and master.kind.startswith("CORE") and len(inputs(instance)) == 1 and len(outputs(instance)) == 1 \
            and "SI" not in master.pins

    def clock_of(instance):
        net = pins_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = master_of(source)
            entry = "CLK" if "CLK" in master.pins else (inputs(source)[0] if len(inputs(source)) == 1 else None)
            net = pins_of.get((source, entry)) if entry else None
        return None

    def next_hops(net, end):
        """Scan inputs, lane chain inputs or the chain's end that the net reaches through repeaters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin == end:
                        found.append(("end", None, None))
                elif pin == "SI":
                    found.append(("flop", instance, None))
                elif lanes and instance in lanes and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("lane", instance, pin))
                elif instance in design.components and is_repeater(instance) and pin == inputs(instance)[0]:
                    out = pins_of.get((instance, outputs(instance)[0]))
                    if out:
                        frontier.append(out)
        return found

    chains = {}
    for index in range(count):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in design.pins or end not in design.pins:
            chains[index] = (None, f"no port {start if start not in design.pins else end}")
            continue
        net = design.pins[start][0]
        flops, crossed, clocks, reason = [], [], set(), None
        for _ in range(100000):
            hops = next_hops(net, end) if net else []
            if len(hops) != 1:
                reason = "ends open" if not hops else f"forks into {len(hops)} scan inputs"
                break
            kind, instance, pin = hops[0]
            if kind == "end":
                break
            if kind == "lane":
                crossed.append(f"{instance}/{pin}")
                net = pins_of.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            flops.append(instance)
            clocks.add(clock_of(instance))
            out = [p for p in outputs(instance) if pins_of.get((instance, p))]
            net = next((pins_of[(instance, p)] for p in ("QN", "Q") if (instance, p) in pins_of), None) if out else None
        else:
            reason = "does not end"
        chains[index] = (None, reason) if reason else ((flops, crossed, clocks), None)
    return chains


def check_chains(design, macros, level, unstitched, lanes=None, limits=None):
    expected = LANE_CHAINS if level == LANE else 4 * len(LANE_ORIENTATIONS) + len(TOP_CHAINS)
    ins = sorted(int(m[1]) for name in design.pins if (m := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    outs = sorted(int(m[1]) for name in design.pins if (m := re.fullmatch(r"scan_out\[(\d+)\]", name)))
    report(ins == list(range(expected)) and outs == list(range(expected)), "scan:ports",
           f"{len(ins)} scan inputs and {len(outs)} scan outputs, target {expected} chains")
    if unstitched:
        print(f"NOTE scan:chains: not traced, the chains are not stitched at this stage")
        return
    chains = trace_chains(design, macros, expected, lanes)
    for index, (found, reason) in chains.items():
        if reason:
            report(False, f"scan:chain{index}", reason)
            continue
        flops, crossed, clocks = found
        if level == LANE:
            wanted, lane_hop = "clk", None
        elif index in TOP_CHAINS:
            wanted, lane_hop = TOP_CHAINS[index], None
        else:
            wanted, lane_hop = None, f"u_lane{index // 4}/scan_in[{index % 4}]"
        if lane_hop:
            ok = crossed == [lane_hop] and not flops
            report(ok, f"scan:chain{index}", f"through {', '.join(crossed) or 'no lane'}, {len(flops)} top flops, expected {lane_hop} alone")
        else:
            limit = (limits or {}).get(index, CHAIN_LIMIT)
            ok = 0 < len(flops) <= limit and clocks == {wanted} and not crossed
            report(ok, f"scan:chain{index}", f"{len(flops)} flops on {', '.join(sorted(map(str, clocks))) or 'no clock'},"
                   f" expected 1 to {limit} on {wanted}" + (f" (the level's own limit, {CHAIN_LIMIT} elsewhere)" if limit != CHAIN_LIMIT else ""))
    return chains


# LANE
def own_utilization(settings):
    """The level's own starting utilization and the outline frozen with it, or None where the specification's holds."""
    outline = settings.get("LANE_OUTLINE", "").split()
    try:
        value = float(settings.get("LANE_UTILIZATION", ""))
        outline = [float(size) for size in outline]
    except ValueError:
        return None
    if near(value, LANE_UTILIZATION) or len(outline) != 2:
        return None
    return value, outline


def check_lane(design, macros, layers, settings, unstitched, limits=None):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    report(on_grid(width, GRID_X) and on_grid(height, GRID_Y), "outline:grid",
           f"{width:.3f} x {height:.3f} um on the {GRID_X} x {GRID_Y} um grid")
    aspect = width / height
    report(abs(aspect / LANE_ASPECT - 1) <= LANE_ASPECT_TOLERANCE, "outline:aspect",
           f"{aspect:.4f}, target {LANE_ASPECT} within {100 * LANE_ASPECT_TOLERANCE:.0f}%")
    check_setting(settings, "LANE_ASPECT", LANE_ASPECT)
    # A derivative's outline cannot keep the specification's utilization for the same
    # logic, so it is held to its own figure, frozen with its outline. The specification's
    # figure stays the base block's target.
    own = own_utilization(settings)
    if own:
        target, outline = own
        print(f"NOTE settings:LANE_UTILIZATION: {settings['LANE_UTILIZATION']}, the level's own, frozen with LANE_OUTLINE"
              f" {settings['LANE_OUTLINE']}; the specification's {LANE_UTILIZATION} is the base block's target")
        report(near(width, outline[0]) and near(height, outline[1]), "outline:frozen",
               f"{width:.3f} x {height:.3f} um, frozen outline {outline[0]:.3f} x {outline[1]:.3f} um")
    else:
        target = LANE_UTILIZATION
        check_setting(settings, "LANE_UTILIZATION", LANE_UTILIZATION)
    if not design.rows:
        report(False, "rows", "the DEF has no rows")
        return
    percent, core_area = utilization(design, macros)
    report(abs(percent - target) <= LANE_UTILIZATION_TOLERANCE, "utilization",
           f"{percent:.2f}% of {core_area:.1f} um2, target {target} within {LANE_UTILIZATION_TOLERANCE} points"
           + (f", the level's frozen value (the specification's {LANE_UTILIZATION} is the base block's)" if own else ""))

    # Pins on the south edge, which faces the horizontal channel, at the east end
    signal = {name: pin for name, pin in design.pins.items() if pin[1] not in ("POWER", "GROUND")}
    sides = {name: {side_of(design, shape) for shape in pin[3]} for name, pin in signal.items()}
    wrong = sorted(name for name, found in sides.items() if found != {"south"})
    report(bool(signal) and not wrong, "pins:side", f"{len(signal) - len(wrong)} of {len(signal)} signal pins on the south edge"
           + (f"; not: {', '.join(wrong[:5])}" if wrong else ""))
    xs = [(shape[1] + shape[3]) / 2 for pin in signal.values() for shape in pin[3]]
    if xs:
        room = min(xs) - (x1 + width / 2)
        report(room > 0, "pins:cluster", f"pins from {min(xs):.3f} to {max(xs):.3f} um, in the east half of {x1:.3f} to {x2:.3f} um"
               + (f", {room:.3f} um to spare" if own else ""))
    check_layers(design, layers, LANE, settings)
    check_chains(design, macros, LANE, unstitched, limits=limits)


# TOP
def check_top(design, macros, layers, settings, signoff, unstitched, routed=False, limits=None):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    aspect = width / height
    report(abs(aspect / TOP_ASPECT - 1) <= TOP_ASPECT_TOLERANCE, "outline:aspect",
           f"{width:.3f} x {height:.3f} um, {aspect:.4f}, target {TOP_ASPECT} within {100 * TOP_ASPECT_TOLERANCE:.1f}%")
    check_setting(settings, "TOP_ASPECT", TOP_ASPECT)
    check_setting(settings, "TOP_KEEPOUT", f"{KEEPOUT[0]} {KEEPOUT[1]}")
    check_setting(settings, "TOP_KEEPOUT_HALO", KEEPOUT_HALO)
    channel_setting = float(settings.get("TOP_CHANNEL_LIMIT", "inf"))
    report(channel_setting <= CHANNEL_LIMIT, "settings:TOP_CHANNEL_LIMIT", f"{channel_setting}, at most {CHANNEL_LIMIT}")
    if design.rows:
        percent, core_area = utilization(design, macros)
        print(f"NOTE utilization: {percent:.2f}% of {core_area:.1f} um2, cells and macros over the core")
    else:
        report(False, "rows", "the DEF has no rows")

    # Lanes
    lanes = {}
    for name, (orientation, where) in LANE_ORIENTATIONS.items():
        component = design.components.get(name)
        if not component or not component[1]:
            report(False, f"macros:{name}", "not placed")
            continue
        master = macros[component[0]]
        x, y, orient = component[1]
        lanes[name] = (x, y, x + master.width, y + master.height, orient, master)
        report(orient == orientation, f"macros:{name}:orientation", f"{orient}, target {orientation} ({where})")
    if len(lanes) == 4:
        l0, l1, l2, l3 = (lanes[f"u_lane{i}"] for i in range(4))
        report(near(l0[0], l2[0]) and near(l1[0], l3[0], 0.05) and near(l0[1], l1[1]) and near(l2[1], l3[1]),
               "macros:cluster", "lanes 0 and 2, 1 and 3 share a column, lanes 0 and 1, 2 and 3 a row")
        report(l0[0] < l1[0] and l2[0] < l3[0] and l0[1] > l2[1] and l1[1] > l3[1], "macros:positions",
               "lane 0 north-west, 1 north-east, 2 south-west, 3 south-east")
        for name, gap in (("vertical", l1[0] - l0[2]), ("vertical south", l3[0] - l2[2]),
                          ("horizontal", l0[1] - l2[3]), ("horizontal east", l1[1] - l3[3])):
            report(0 < gap <= CHANNEL_LIMIT + 1e-6, f"channels:{name}", f"{gap:.3f} um, at most {CHANNEL_LIMIT}")
        master = l0[5]
        report(on_grid(master.width, GRID_X) and on_grid(master.height, GRID_Y), "lanes:grid",
               f"lane outline {master.width:.3f} x {master.height:.3f} um on the {GRID_X} x {GRID_Y} um grid")
        aspect = master.width / master.height
        report(abs(aspect / LANE_ASPECT - 1) <= LANE_ASPECT_TOLERANCE, "lanes:aspect", f"{aspect:.4f}, target {LANE_ASPECT}")
        # Origins sit on the grid, except that a copy mirrored in x moves by half an M5 pitch
        # to put its pins on the top's tracks.
        m5 = design.tracks.get(("M5", "X"))
        for name, (lx, ly, _, _, orient, _) in lanes.items():
            offset = lx / GRID_X - round(lx / GRID_X)
            report(abs(offset * GRID_X) <= (m5[1] / 2 if m5 else 0) + 1e-3 and on_grid(ly, GRID_Y), f"lanes:{name}:origin",
                   f"({lx:.3f}, {ly:.3f}) on the grid within half an M5 pitch in x")
        # Lane pins: on the top's M5 tracks, facing the horizontal channel, meeting at the cross
        centre_x = (l0[2] + l1[0]) / 2
        centre_y = (l2[3] + l0[1]) / 2
        reach = {}
        for name, (lx, ly, ux, uy, orient, master) in lanes.items():
            points, off_track = [], 0
            for pin, (direction, use, shapes) in master.pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                for layer, a, b, c, d in shapes:
                    px, py = transform(orient, (a + c) / 2, (b + d) / 2, master.width, master.height)
                    px, py = lx + px, ly + py
                    points.append((px, py))
                    track = design.tracks.get((layer, "X"))
                    if layer == "M5" and track and not on_grid(px - track[0], track[1], 2e-3):
                        off_track += 1
            report(off_track == 0, f"lanes:{name}:tracks", f"{len(points) - off_track} of {len(points)} pins on the top's M5 tracks")
            facing = all(abs(py - centre_y) <= (uy - ly) / 2 + 1e-6 and min(abs(py - ly), abs(py - uy)) < 1.0
                         and ((py > centre_y) == (ly > centre_y)) for px, py in points)
            edge = min(abs(py - centre_y) for px, py in points) if points else 0
            report(bool(points) and facing and edge <= (CHANNEL_LIMIT / 2 + 1.0), f"lanes:{name}:pin_edge",
                   f"pins on the edge facing the horizontal channel, {edge:.3f} um from its centre line")
            reach[name] = min(abs(px - centre_x) for px, py in points) if points else None
        values = [value for value in reach.values() if value is not None]
        report(len(values) == 4 and max(values) - min(values) <= 0.1 and max(values) <= 10.0, "lanes:cross",
               "nearest lane pins " + ", ".join(f"{value:.3f}" for value in values) + " um from the vertical channel's centre line")

        # Lane supply: every M5 supply pin of a lane is crossed by an M6 strap of its net at
        # least every LANE_FEED_PITCH, and M7 straps of each net run over the lane at most
        # that far apart.
        for name, (lx, ly, ux, uy, orient, master) in lanes.items():
            for net in ("VDD", "VSS"):
                pins = []
                for layer, a, b, c, d in master.pins.get(net, ("", "", []))[2]:
                    if layer != "M5":
                        continue
                    corners = [transform(orient, a, b, master.width, master.height), transform(orient, c, d, master.width, master.height)]
                    pins.append((lx + min(p[0] for p in corners), ly + min(p[1] for p in corners),
                                 lx + max(p[0] for p in corners), ly + max(p[1] for p in corners)))
                shapes = design.special.get(net, [])
                m6 = [shape for shape in shapes if shape[0] == "M6" and shape[3] - shape[1] > shape[4] - shape[2]]
                short = 0
                for pin in pins:
                    middle = (pin[0] + pin[2]) / 2
                    crossings = sorted((shape[2] + shape[4]) / 2 for shape in m6
                                       if shape[1] <= middle <= shape[3] and pin[1] <= (shape[2] + shape[4]) / 2 <= pin[3])
                    edges = [pin[1]] + crossings + [pin[3]]
                    if not crossings or max(b - a for a, b in zip(edges, edges[1:])) > LANE_FEED_PITCH + 1e-3:
                        short += 1
                report(bool(pins) and short == 0, f"grid:{name}:{net}:m6",
                       f"{len(pins) - short} of {len(pins)} M5 supply pins crossed by M6 straps of {net} at most {LANE_FEED_PITCH} um apart")
                m7 = sorted((shape[1] + shape[3]) / 2 for shape in shapes if shape[0] == "M7" and shape[4] - shape[2] > shape[3] - shape[1]
                            and shape[2] <= ly and shape[4] >= uy and lx <= (shape[1] + shape[3]) / 2 <= ux)
                edges = [lx] + m7 + [ux]
                widest = max(b - a for a, b in zip(edges, edges[1:]))
                report(bool(m7) and widest <= LANE_FEED_PITCH + 1e-3, f"grid:{name}:{net}:m7",
                       f"{len(m7)} M7 straps of {net} over the lane, at most {widest:.2f} um apart (limit {LANE_FEED_PITCH})")

    # Reference SRAMs
    srams = {name: component for name, component in design.components.items() if component[0] == REFERENCE}
    report(len(srams) == 2, "macros:references", f"{len(srams)} reference SRAMs, target 2")
    west_edge = min((lane[0] for lane in lanes.values()), default=x2)
    for name, (master_name, place) in srams.items():
        master = macros[master_name]
        ok = place is not None and place[2] == REFERENCE_ORIENTATION and place[0] + master.width <= west_edge + 1e-6
        report(ok, f"macros:{name}", f"{place[2] if place else 'unplaced'}, target {REFERENCE_ORIENTATION} in the west strip")
    if len(srams) == 2 and all(place for _, place in srams.values()):
        cef = [name for name in srams if CEF_PATTERN.search(name)]
        guard = [name for name in srams if not CEF_PATTERN.search(name)]
        report(len(cef) == 1 and len(guard) == 1 and srams[guard[0]][1][1] < srams[cef[0]][1][1]
               and near(srams[guard[0]][1][0], srams[cef[0]][1][0]), "macros:reference_stack",
               "guard interval south, CEF above it, in one column")
        # Each counted strap runs over the SRAM and crosses nine in ten of the net's M4 bars.
        for net in ("VDD", "VSS"):
            for name, (master_name, (sx, sy, orient)) in srams.items():
                master = macros[master_name]
                bars = []
                for layer, a, b, c, d in master.pins[net][2]:
                    corners = [transform(orient, a, b, master.width, master.height), transform(orient, c, d, master.width, master.height)]
                    bars.append((sx + min(p[0] for p in corners), sy + min(p[1] for p in corners),
                                 sx + max(p[0] for p in corners), sy + max(p[1] for p in corners)))
                straps = [shape for shape in design.special.get(net, []) if shape[0] == "M5"
                          and sum(bar[0] <= shape[1] and shape[3] <= bar[2] and shape[2] <= bar[1] and shape[4] >= bar[3]
                                  for bar in bars) >= 0.9 * len(bars)]
                report(len(straps) >= STRAPS_OVER_SRAM, f"grid:{name}:{net}",
                       f"{len(straps)} M5 straps cross its {len(bars)} M4 supply bars, at least {STRAPS_OVER_SRAM}")

    # Keep-out
    keepout = ((x1 + x2) / 2 - KEEPOUT[0] / 2, y2 - KEEPOUT[1], (x1 + x2) / 2 + KEEPOUT[0] / 2, y2)
    halo = (keepout[0] - KEEPOUT_HALO, keepout[1] - KEEPOUT_HALO, keepout[2] + KEEPOUT_HALO, keepout[3])
    report(any(covers(rect, halo) for rect in design.placement_blockages), "keepout:placement",
           f"placement blockage over ({', '.join(f'{v:.3f}' for v in halo)})")
    if routed:
        print("NOTE keepout:routing: the final DEF keeps no routing blockages, so keepout:wires holds the keep-out")
    else:
        missing = [layer for layer in layers if not any(covers(rect, keepout) for rect in design.layer_blockages.get(layer, []))]
        report(not missing, "keepout:routing", f"routing blockage over the keep-out on every layer"
               + (f"; missing on {', '.join(missing)}" if missing else ""))
    inside = [name for name, (master, place) in design.components.items()
              if place and overlaps((place[0], place[1], place[0] + macros[master].width, place[1] + macros[master].height), halo)]
    report(not inside, "keepout:cells", f"{len(inside)} instances in the keep-out or its halo" + (f": {', '.join(inside[:5])}" if inside else ""))
    rows = [row for row in design.rows if overlaps((row[0], row[1], row[2], row[1] + 0.27), halo)]
    report(not rows, "keepout:rows", f"{len(rows)} rows reach into the keep-out or its halo")
    grid = [(net, shape) for net, shapes in design.special.items() for shape in shapes
            if shape[1] < halo[2] and shape[3] > halo[0] and shape[4] > halo[1] and shape[2] < halo[3]
            or (shape[0] == "via" and halo[0] < shape[1] < halo[2] and shape[2] > halo[1])]
    report(not grid, "keepout:grid", f"{len(grid)} supply shapes within {KEEPOUT_HALO} um of the keep-out"
           + (f", first {grid[0][0]} {grid[0][1][0]} at ({grid[0][1][1]:.3f}, {grid[0][1][2]:.3f})" if grid else ""))
    wires = [wire for wire in design.routed if overlaps(wire[1:], keepout) or (wire[1] == wire[3] and keepout[0] < wire[1] < keepout[2]
                                                                            and wire[4] > keepout[1] and wire[2] < keepout[3])]
    report(not wires, "keepout:wires", f"{len(wires)} signal wires in the keep-out")
    if lanes:
        north = y2 - max(lane[3] for lane in lanes.values())
        least = KEEPOUT[1] + KEEPOUT_HALO + KEEPOUT_MARGIN
        report(north >= least - 1e-6, "outline:north_strip", f"{north:.3f} um, at least {least}")

    # Reference SRAM gap
    # A derivative stands the CEF SRAM a fixed gap above the guard-interval SRAM, which
    # holds the rx pins on M4 whatever the lane height.
    if settings.get("TOP_CEF_GAP", ""):
        wanted = float(settings["TOP_CEF_GAP"])
        cef = [name for name, (master, place) in srams.items() if CEF_PATTERN.search(name) and place]
        guard = [name for name, (master, place) in srams.items() if not CEF_PATTERN.search(name) and place]
        if len(cef) != 1 or len(guard) != 1:
            report(False, "macros:cef_gap", f"{len(guard)} guard-interval and {len(cef)} CEF SRAMs placed, expected one of each")
        else:
            guard_box = footprint(srams[guard[0]][1], macros[REFERENCE])
            cef_box = footprint(srams[cef[0]][1], macros[REFERENCE])
            low, high = guard_box[3], cef_box[1]
            report(near(high - low, wanted), "macros:cef_gap",
                   f"CEF SRAM {high - low:.3f} um above the guard-interval SRAM ({low:.3f} to {high:.3f} um), target {wanted}")
            rx_pattern = next(pattern for side, pattern in SIDES if side == "west")
            rx = {name: pin for name, pin in design.pins.items() if rx_pattern.match(name) and pin[1] not in ("POWER", "GROUND")}
            outside = sorted(name for name, pin in rx.items() if not pin[3] or any(
                shape[0] != "M4" or side_of(design, shape) != "west" or shape[2] < low - 1e-6 or shape[4] > high + 1e-6
                for shape in pin[3]))
            ys = [y for pin in rx.values() for shape in pin[3] for y in (shape[2], shape[4])]
            clear = f", {min(ys) - low:.3f} and {high - max(ys):.3f} um clear" if ys else ""
            report(bool(rx) and not outside, "pins:rx_gap", f"{len(rx) - len(outside)} of {len(rx)} rx pins on M4 at the west edge"
                   f" within the gap{clear}" + (f"; outside: {', '.join(outside[:5])}" if outside else ""))
            report(cef_box[3] <= y2 + 1e-6 and not overlaps(cef_box, halo), "macros:cef_top",
                   f"CEF SRAM's top at {cef_box[3]:.3f} um, to lie within the die's {y2:.3f} um and clear of the keep-out halo")

    # Pin sides
    wrong, counts = [], {}
    for name, (net, use, direction, shapes) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        wanted = next((side for side, pattern in SIDES if pattern.match(name)), None)
        found = {side_of(design, shape) for shape in shapes}
        counts[wanted] = counts.get(wanted, 0) + 1
        if wanted is None or found != {wanted}:
            wrong.append(f"{name} on {', '.join(sorted(found)) or 'no edge'}" + ("" if wanted else " (no side for this port)"))
    report(not wrong and bool(counts), "pins:sides", ", ".join(f"{count} {side}" for side, count in sorted(counts.items(), key=str))
           + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))
    north = [name for name, pin in design.pins.items() if any(side_of(design, shape) == "north" for shape in pin[3])]
    report(not north, "pins:north", f"{len(north)} pins on the north edge")

    # Bumps
    if signoff:
        sources = {}
        configuration = tomllib.loads(Path(signoff).read_text())
        included = configuration.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            part = tomllib.loads((Path(signoff).parent.parent / name).read_text())
            sources.update(part.get("power", {}).get("sources", {}))
        sources.update(configuration.get("power", {}).get("sources", {}))
        for net in ("VDD", "VSS"):
            points = sources.get(net, [])
            off = [p for p in points if not any(s[0] == p[0] and s[1] <= p[1] <= s[3] and s[2] <= p[2] <= s[4]
                                                for s in design.special.get(net, []))]
            report(bool(points) and not off, f"bumps:{net}", f"{len(points) - len(off)} of {len(points)} source points on M9 straps of {net}"
                   + (f"; off: {off[:3]}" if off else ""))
            farthest = 0.0
            if points:
                for x in range(int(design.die[0]), int(design.die[2]) + 1, 2):
                    for y in range(int(design.die[1]), int(design.die[3]) + 1, 2):
                        if halo[0] <= x <= halo[2] and y >= halo[1]:
                            continue
                        farthest = max(farthest, min((p[1] - x) ** 2 + (p[2] - y) ** 2 for p in points) ** 0.5)
            report(bool(points) and farthest <= BUMP_REACH, f"bumps:{net}:reach",
                   f"every point of the die outside the keep-out within {farthest:.1f} um of a bump point (at most {BUMP_REACH})")
            inside = [p for p in points if overlaps((p[1], p[2], p[1], p[2]), halo) or (halo[0] <= p[1] <= halo[2] and p[2] >= halo[1])]
            report(not inside, f"bumps:{net}:keepout", f"{len(inside)} points in the keep-out halo")

    check_layers(design, layers, TOP, settings)

    # Chains, with a derivative's own limit on one clk chain
    own = settings.get("TOP_SCAN_CHAIN_LIMIT", "")
    clocked = [chain for chain, clock in TOP_CHAINS.items() if clock == "clk"]
    if own:
        ok = bool(re.fullmatch(r"\d+", own)) and CHAIN_LIMIT <= int(own) <= OWN_CHAIN_LIMIT
        report(ok, "settings:TOP_SCAN_CHAIN_LIMIT", f"{own}, from {CHAIN_LIMIT} to {OWN_CHAIN_LIMIT} on one clk chain")
        if ok:
            limits = {**{chain: int(own) for chain in clocked}, **(limits or {})}
    chains = check_chains(design, macros, TOP, unstitched, lanes=set(lanes), limits=limits)
    if own and chains:
        over = [chain for chain in clocked if chains[chain][0] and len(chains[chain][0][0]) > CHAIN_LIMIT]
        report(len(over) <= 1, "scan:own_limit", f"{len(over)} clk chains over {CHAIN_LIMIT} flops, at most one")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of fde_lane or minke_fde")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--config", required=True, action="append",
                        help="the level's flow settings (config.mk); a later file overrides an earlier one")
    parser.add_argument("--signoff", help="the level's sign-off configuration, for the bump points")
    parser.add_argument("--unstitched", action="store_true", help="the DEF is from before scan stitching")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the final one, from which the flow has taken the routing blockages")
    parser.add_argument("--chain-limit", action="append", default=[], metavar="CHAIN=FLOPS",
                        help=f"a chain's own limit at this level, in place of {CHAIN_LIMIT}")
    args = parser.parse_args()
    limits = {}
    for entry in args.chain_limit:
        if not re.fullmatch(r"\d+=\d+", entry):
            parser.error(f"--chain-limit {entry}: expected CHAIN=FLOPS")
        chain, flops = map(int, entry.split("="))
        limits[chain] = flops

    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    unknown = sorted({master for master, _ in design.components.values() if master not in macros})
    if unknown:
        report(False, "views", f"no LEF for {', '.join(unknown[:5])}")
    elif design.name == LANE:
        check_lane(design, macros, layers, settings, args.unstitched, limits)
    elif design.name == TOP:
        check_top(design, macros, layers, settings, args.signoff, args.unstitched, args.routed, limits)
    else:
        report(False, "design", f"{design.name} is neither {LANE} nor {TOP}")
    failed = results.count(False)
    print(f"{'FLOORPLAN PASS' if results and not failed else 'FLOORPLAN FAIL'}: {len(results) - failed} of {len(results)} checks passed")
    return 0 if results and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
