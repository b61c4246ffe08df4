#!/usr/bin/env python3
"""Report the spare cells of one level's DEF and hold them to the spare pool's rules."""
import argparse
import re
import sys
import time

STANDARD_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
LEFT_OUT_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
REACH_LIMIT_UM = 30.0

# SPARE TYPES
MASTER_PREFIX = {
    "inv": "INV",
    "buf": "BUF",
    "nand2": "NAND2",
    "nor2": "NOR2",
    "aoi21": "AOI21",
    "oai21": "OAI21",
    "xor2": "XOR2",
    "xnor2": "XNOR2",
    "flop": "SDF",
    "tielo": "TIELO",
    "tiehi": "TIEHI",
}
TIE_TYPES = ("tielo", "tiehi")
SPARE_NAME = re.compile(r"spare_(\d{2})_(.+)_(%s)_(\d+)$" % "|".join(MASTER_PREFIX))

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}  # pin name to [direction, use]


def read_lefs(paths):
    """Sizes and pins of every macro in a set of LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        definitions = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens:
                    continue
                key = tokens[0]
                if definitions:
                    definitions = tokens != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    definitions = key == "PROPERTYDEFINITIONS"
                    if key == "MACRO" and len(tokens) == 2:
                        macro = Macro(unescape(tokens[1]))
                        macros[macro.name] = macro
                    continue
                if pin is not None:
                    if key == "END" and len(tokens) > 1 and unescape(tokens[1]) == pin:
                        pin = None
                    elif key in ("DIRECTION", "USE") and len(tokens) > 1:
                        macro.pins[pin][0 if key == "DIRECTION" else 1] = tokens[1]
                    continue
                if key == "PIN" and len(tokens) > 1:
                    pin = unescape(tokens[1])
                    macro.pins[pin] = [None, "SIGNAL"]
                elif key == "CLASS" and len(tokens) > 1:
                    macro.kind = tokens[1]
                elif key == "SIZE":
                    try:
                        macro.width = float(tokens[1])
                        macro.height = float(tokens[3])
                    except (IndexError, ValueError):
                        raise ValueError(f"{path}:{number}: can't read the size of {macro.name}")
                elif key == "END" and len(tokens) > 1 and unescape(tokens[1]) == macro.name:
                    macro = None
        if macro is not None:
            raise ValueError(f"{path}: macro {macro.name} has no END")
    return macros


class Level:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}  # name to (master, x, y, orient), x y and orient None when unplaced
        self.pins = {}        # top-level pin to direction
        self.nets = {}        # net to [(component or None for a top-level pin, pin)]
        self.sections = set()


def read_def(path):
    """Components, top-level pins and net connections of a DEF, in one pass."""
    level = Level()
    section = None
    statement = []
    net = None
    connection = None
    skipping = False
    skipped = None

    def component(tokens, number):
        if len(tokens) < 3:
            raise ValueError(f"{path}:{number}: can't read component {' '.join(tokens)}")
        name = unescape(tokens[1])
        master = unescape(tokens[2])
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                try:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                        raise ValueError
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: can't read the placement of {name}")
                break
        level.components[name] = (master,) + (place or (None, None, None))

    def top_pin(tokens, number):
        if len(tokens) < 2:
            raise ValueError(f"{path}:{number}: can't read pin {' '.join(tokens)}")
        direction = None
        if "DIRECTION" in tokens:
            index = tokens.index("DIRECTION")
            direction = tokens[index + 1] if index + 1 < len(tokens) else None
        level.pins[unescape(tokens[1])] = direction

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # Routing is most of a final DEF, so a net's lines after its first "+" are
            # passed over unsplit until the one that ends it.
            if skipping:
                if ";" not in line:
                    continue
                tokens = line.split()
                if ";" not in tokens:
                    raise ValueError(f"{path}:{number}: can't read {line.strip()[:60]}")
                tokens = tokens[tokens.index(";"):]
            elif section == "other":
                if "END" in line and line.split()[:2] == ["END", skipped]:
                    section = None
                continue
            else:
                tokens = line.split()
            if not tokens:
                continue

            # TOP LEVEL
            if section is None:
                key = tokens[0]
                if key in ("COMPONENTS", "PINS", "NETS"):
                    section = key
                    level.sections.add(key)
                elif key == "DESIGN" and len(tokens) > 1:
                    level.design = tokens[1]
                elif key == "UNITS":
                    try:
                        level.units = int(tokens[3])
                    except (IndexError, ValueError):
                        raise ValueError(f"{path}:{number}: can't read the units")
                elif key in ("VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
                             "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
                             "PROPERTYDEFINITIONS", "STYLES"):
                    section = "other"
                    skipped = key
                continue

            if tokens[0] == "END" and not statement and net is None:
                if tokens[1:2] != [section]:
                    raise ValueError(f"{path}:{number}: unexpected {line.strip()} in {section}")
                section = None
                continue

            # COMPONENTS AND PINS
            if section != "NETS":
                for token in tokens:
                    if token == ";":
                        if statement:
                            if statement[0] != "-":
                                raise ValueError(f"{path}:{number}: can't read {' '.join(statement[:6])}")
                            (component if section == "COMPONENTS" else top_pin)(statement, number)
                        statement = []
                    elif token == "-" and statement:
                        raise ValueError(f"{path}:{number}: no ; after {' '.join(statement[:6])}")
                    else:
                        statement.append(token)
                continue

            # NETS
            for token in tokens:
                if skipping:
                    if token == ";":
                        skipping = False
                        net = None
                    continue
                if connection is not None:
                    if token == ";":
                        raise ValueError(f"{path}:{number}: net {net} ends inside a connection")
                    if token == ")":
                        if connection[0:1] == ["*"] or not (len(connection) == 2 or connection[2:3] == ["+"]):
                            raise ValueError(f"{path}:{number}: can't read connection ( {' '.join(connection)} ) of net {net}")
                        owner = None if connection[0] == "PIN" else unescape(connection[0])
                        level.nets[net].append((owner, unescape(connection[1])))
                        connection = None
                    else:
                        connection.append(token)
                    continue
                if net is None:
                    if token == "-":
                        net = ""
                    elif token != ";":
                        raise ValueError(f"{path}:{number}: can't read net statement at {token}")
                    continue
                if net == "":
                    net = unescape(token)
                    level.nets.setdefault(net, [])
                elif token == "(":
                    connection = []
                elif token == "+":
                    skipping = True
                elif token == ";":
                    net = None
                elif token == "MUSTJOIN":
                    raise ValueError(f"{path}:{number}: can't read MUSTJOIN net {net}")
                else:
                    raise ValueError(f"{path}:{number}: can't read net {net} at {token}")

    for key in ("COMPONENTS", "NETS"):
        if key not in level.sections:
            raise ValueError(f"{path}: no {key} section")
    if section is not None or skipping or net is not None:
        raise ValueError(f"{path}: ends inside {section}")
    if not level.units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return level


# REACH
# The farthest member of a cluster from a point in Manhattan distance is found from four
# extremes of the members, in u = x + y and v = x - y, since |dx| + |dy| = max(|du|, |dv|).
def cluster_extent(points):
    us = [x + y for x, y in points]
    vs = [x - y for x, y in points]
    return (min(us), max(us), min(vs), max(vs))


def nearest_clusters(cells, extents):
    """Distance of each cell to its nearest cluster, with that cluster, as (distance, cluster)."""
    result = []
    items = list(extents.items())
    for _, x, y in cells:
        u = x + y
        v = x - y
        best = None
        best_cluster = None
        for cluster, (u_min, u_max, v_min, v_max) in items:
            distance = max(u - u_min, u_max - u, v - v_min, v_max - v)
            if best is None or distance < best:
                best = distance
                best_cluster = cluster
        result.append((best, best_cluster))
    return result


def reach(cells, extents):
    """The largest distance from a cell to its nearest cluster, as (distance, cell index, cluster)."""
    if not extents or not cells:
        return None, None, None
    worst = (-1, None, None)
    for index, (distance, cluster) in enumerate(nearest_clusters(cells, extents)):
        if distance > worst[0]:
            worst = (distance, index, cluster)
    return worst


# SPARE POOL
class Spares:
    def __init__(self, level, macros):
        self.level = level
        self.macros = macros
        self.failures = []
        self.cells = []      # placed cells as (name, x, y), centres in DEF units
        self.on_macros = []  # placed cells whose centre lies on a macro
        self.blocks = []     # macro boxes
        self.members = {}    # cluster number to {name: (type, x, y)}
        self.clocks = {}     # cluster number to clock
        self.by_name = {}    # spare name to (cluster, type)
        self.used = {}       # spare name to the nets on its pins, for a level that may use spares
        self.used_allowed = False
        self.read_cells()

    def fail(self, reason):
        self.failures.append(reason)

    def read_cells(self):
        unknown = {}
        for name, (master, x, y, orient) in self.level.components.items():
            macro = self.macros.get(master)
            if macro is None:
                unknown.setdefault(master, []).append(name)
                continue
            standard = master.endswith(STANDARD_SUFFIXES) and not master.startswith(LEFT_OUT_PREFIXES)
            spare = name.startswith("spare_")
            block = macro.kind == "BLOCK"
            if not standard and not spare and not block:
                continue
            if x is None:
                self.fail(f"{name} ({master}) is not placed")
                continue
            if macro.width is None:
                self.fail(f"master {master} of {name} has no SIZE in the LEF")
                continue
            width = round(macro.width * self.level.units)
            height = round(macro.height * self.level.units)
            if orient in TURNED:
                width, height = height, width
            if block:
                self.blocks.append((x, y, x + width, y + height))
                continue
            centre_x = x + width // 2
            centre_y = y + height // 2
            if standard:
                self.cells.append((name, centre_x, centre_y))
            if spare:
                self.read_spare(name, master, centre_x, centre_y)
        # Global placement leaves some cells on a macro, which the legalizer moves to its
        # edge. Such cells are left out of the reach and counted, and a legal DEF has none.
        reach_cells = []
        for cell in self.cells:
            _, x, y = cell
            if any(left < x < right and bottom < y < top for left, bottom, right, top in self.blocks):
                self.on_macros.append(cell)
            else:
                reach_cells.append(cell)
        self.reach_cells = reach_cells
        for master, names in sorted(unknown.items()):
            others = f" and {len(names) - 1} more components" if len(names) > 1 else ""
            self.fail(f"no LEF defines master {master} of {names[0]}{others}")

    def read_spare(self, name, master, x, y):
        match = SPARE_NAME.match(name)
        if not match:
            self.fail(f"spare name {name} doesn't parse as spare_NN_CLOCK_TYPE_K")
            return
        cluster, clock, kind = match.group(1), match.group(2), match.group(3)
        if not master.startswith(MASTER_PREFIX[kind]):
            self.fail(f"{name} has master {master}, not a {MASTER_PREFIX[kind]} cell")
        if not master.endswith(STANDARD_SUFFIXES):
            self.fail(f"{name} has master {master}, not a standard cell")
        if self.clocks.setdefault(cluster, clock) != clock:
            self.fail(f"cluster {cluster} has cells on clocks {self.clocks[cluster]} and {clock}")
        self.members.setdefault(cluster, {})[name] = (kind, x, y)
        self.by_name[name] = (cluster, kind)

    def unused(self, cluster):
        return {name: member for name, member in self.members[cluster].items() if name not in self.used}

    def complete(self):
        return [c for c in self.members if set(MASTER_PREFIX) <= {kind for kind, _, _ in self.unused(c).values()}]

    def extents(self):
        return {c: cluster_extent([(x, y) for _, x, y in self.unused(c).values()]) for c in self.complete()}


def pin_of(macros, level, owner, pin):
    """Direction and use of a connection, or None when nothing defines it."""
    if owner is None:
        if pin not in level.pins:
            return None
        return [level.pins[pin], "SIGNAL"]
    entry = level.components.get(owner)
    if entry is None or entry[0] not in macros:
        return None
    return macros[entry[0]].pins.get(pin)


def is_driver(macros, level, owner, pin):
    info = pin_of(macros, level, owner, pin)
    if info is None or info[0] is None:
        return False
    if owner is None:
        return info[0] in ("INPUT", "INOUT")
    return info[0] in ("OUTPUT", "INOUT")


def describe(level, owner, pin):
    if owner is None:
        return f"pin {pin}"
    return f"{owner}/{pin} ({level.components[owner][0]})" if owner in level.components else f"{owner}/{pin}"


def check_connections(spares):
    """Net of every connected pin, failing on connections to pins that nothing defines."""
    level, macros = spares.level, spares.macros
    pin_net = {}
    undefined = []
    for net, connections in level.nets.items():
        for owner, pin in connections:
            if pin_of(macros, level, owner, pin) is None:
                undefined.append((net, owner, pin))
            pin_net[(owner, pin)] = net
    if undefined:
        net, owner, pin = undefined[0]
        spares.fail(f"net connections to undefined pins or components: {len(undefined)}, "
                    f"such as ( {owner or 'PIN'} {pin} ) on net {net}")
    return pin_net


def drivers(spares, net):
    return [(owner, pin) for owner, pin in spares.level.nets.get(net, [])
            if is_driver(spares.macros, spares.level, owner, pin)]


def check_ties(spares, pin_net, lines):
    level, macros = spares.level, spares.macros
    inputs = 0
    outputs = 0
    for name, (cluster, kind) in sorted(spares.by_name.items()):
        if name in spares.used:
            continue
        macro = macros[level.components[name][0]]
        for pin, (direction, use) in sorted(macro.pins.items()):
            net = pin_net.get((name, pin))

            # Tie outputs
            if kind in TIE_TYPES:
                if direction != "OUTPUT" or net is None:
                    continue
                for owner, other in level.nets[net]:
                    if (owner, other) == (name, pin):
                        continue
                    target = spares.by_name.get(owner)
                    info = pin_of(macros, level, owner, other)
                    # A change in the metal may tie an input of a used spare or of the design.
                    if spares.used_allowed and owner is not None and (owner in spares.used or target is None) \
                            and info is not None and info[0] == "INPUT":
                        continue
                    if target is None or target[0] != cluster or target[1] in TIE_TYPES \
                            or info is None or info[0] != "INPUT":
                        spares.fail(f"tie {name} net {net} reaches {describe(level, owner, other)}, "
                                    f"not an input of a cluster {cluster} spare")
                continue

            # Tied inputs
            if direction == "INPUT" and use == "SIGNAL":
                inputs += 1
                if net is None:
                    spares.fail(f"input {name}/{pin} is unconnected")
                    continue
                sources = drivers(spares, net)
                if len(sources) != 1:
                    spares.fail(f"input {name}/{pin} is on net {net} with {len(sources)} drivers")
                    continue
                owner, other = sources[0]
                source = spares.by_name.get(owner)
                if source is None or source[1] not in TIE_TYPES:
                    spares.fail(f"input {name}/{pin} is driven by {describe(level, owner, other)}, not a tie cell")
                elif source[0] != cluster:
                    spares.fail(f"input {name}/{pin} is tied by {owner} of cluster {source[0]}")

            # Unloaded outputs
            elif direction == "OUTPUT":
                outputs += 1
                if net is None:
                    continue
                loads = [c for c in level.nets[net] if c != (name, pin)]
                if loads:
                    spares.fail(f"output {name}/{pin} is loaded on net {net} by "
                                f"{describe(level, *loads[0])}" + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
    lines.append(f"Tied inputs: {inputs} spare inputs, unloaded outputs: {outputs} spare outputs")


# USED SPARES
# Only a level built by a change in the metal may take spares. A spare is used when its
# output is loaded or one of its inputs is driven by anything but a tie cell.
def find_used(spares, pin_net):
    level, macros = spares.level, spares.macros
    for name, (cluster, kind) in sorted(spares.by_name.items()):
        if kind in TIE_TYPES:
            continue
        macro = macros[level.components[name][0]]
        used = False
        for pin, (direction, use) in macro.pins.items():
            net = pin_net.get((name, pin))
            if net is None or use != "SIGNAL":
                continue
            if direction == "OUTPUT":
                used = used or any(connection != (name, pin) for connection in level.nets[net])
            elif direction == "INPUT":
                used = used or any(spares.by_name.get(owner, (None, None))[1] not in TIE_TYPES
                                   for owner, _ in drivers(spares, net))
        if used:
            spares.used[name] = {pin: pin_net.get((name, pin)) for pin, (direction, use) in macro.pins.items()
                                 if use in ("SIGNAL", "CLOCK")}


def check_used(spares, pin_net, lines):
    level, macros = spares.level, spares.macros
    by_type = {}
    for name in spares.used:
        kind = spares.by_name[name][1]
        by_type[kind] = by_type.get(kind, 0) + 1
    lines.append(f"Used spares: {len(spares.used)} of {len(spares.by_name)}"
                 + (" (" + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())) + ")" if by_type else ""))
    for name in sorted(spares.used):
        cluster, kind = spares.by_name[name]
        master = level.components[name][0]
        described = []
        for pin, net in sorted(spares.used[name].items()):
            direction = macros[master].pins[pin][0]
            if direction == "OUTPUT":
                loads = len([c for c in level.nets.get(net, []) if c != (name, pin)])
                described.append(f"{pin}={net or '-'} ({loads} loads)")
                if not loads:
                    spares.fail(f"used spare {name} drives nothing from {pin}")
                continue
            described.append(f"{pin}={net or '-'}")
            if net is None:
                spares.fail(f"input {name}/{pin} of a used spare is unconnected")
            elif len(drivers(spares, net)) != 1:
                spares.fail(f"input {name}/{pin} of a used spare is on net {net} with {len(drivers(spares, net))} drivers")
        lines.append(f"  {name} {master}, cluster {cluster} ({spares.clocks[cluster]}): {', '.join(described)}")

    # Ties that hold inputs of the design
    for name, (cluster, kind) in sorted(spares.by_name.items()):
        if kind not in TIE_TYPES:
            continue
        for pin, (direction, use) in macros[level.components[name][0]].pins.items():
            net = pin_net.get((name, pin))
            if direction != "OUTPUT" or net is None:
                continue
            held = [describe(level, owner, other) for owner, other in level.nets[net]
                    if owner is not None and owner not in spares.by_name]
            if held:
                lines.append(f"  {name} also holds {len(held)} design inputs on net {net}, such as {held[0]}")


def trace_clock(spares, pin_net, flop, clock_pin):
    """Top-level pin that a flop's clock comes from, with the buffers and inverters passed."""
    level, macros = spares.level, spares.macros
    net = pin_net.get((flop, clock_pin))
    buffers = inverters = 0
    seen = set()
    while True:
        if net is None:
            return None, buffers, inverters, "an unconnected pin"
        if net in seen:
            return None, buffers, inverters, f"a loop at net {net}"
        seen.add(net)
        sources = drivers(spares, net)
        if len(sources) != 1:
            return None, buffers, inverters, f"net {net} with {len(sources)} drivers"
        owner, pin = sources[0]
        if owner is None:
            return pin, buffers, inverters, None
        master = level.components[owner][0]
        if master.startswith("BUF"):
            buffers += 1
        elif master.startswith("INV"):
            inverters += 1
        else:
            return None, buffers, inverters, f"{owner} ({master}) on net {net}"
        feeds = [p for p, (direction, use) in macros[master].pins.items()
                 if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]
        if len(feeds) != 1:
            return None, buffers, inverters, f"{owner} ({master}) with {len(feeds)} inputs"
        net = pin_net.get((owner, feeds[0]))


def check_flops(spares, pin_net, lines):
    level, macros = spares.level, spares.macros
    summary = {}
    for name, (cluster, kind) in sorted(spares.by_name.items()):
        if kind != "flop":
            continue
        clock = spares.clocks[cluster]
        master = level.components[name][0]
        clock_pins = [p for p, (direction, use) in macros[master].pins.items()
                      if direction == "INPUT" and use == "CLOCK"]
        if len(clock_pins) != 1:
            spares.fail(f"flop {name} ({master}) has {len(clock_pins)} clock pins")
            continue
        port, buffers, inverters, problem = trace_clock(spares, pin_net, name, clock_pins[0])
        if problem:
            spares.fail(f"flop {name} clock traces to {problem} ({buffers} BUF and {inverters} INV passed)")
            continue
        if inverters % 2:
            spares.fail(f"flop {name} clock from {port} is inverted ({inverters} INV passed)")
        if port != clock:
            spares.fail(f"flop on the wrong clock: {name} of cluster {cluster} ({clock}) is clocked from {port}")
        entry = summary.setdefault(port, [0, None, None, 0])
        entry[0] += 1
        entry[1] = buffers if entry[1] is None else min(entry[1], buffers)
        entry[2] = buffers if entry[2] is None else max(entry[2], buffers)
        entry[3] = max(entry[3], inverters)
    lines.append("Flop clocks:")
    for port, (count, fewest, most, inverters) in sorted(summary.items()):
        lines.append(f"  pin {port}: {count} flops, {fewest} to {most} BUF and at most {inverters} INV passed")
    if not summary:
        lines.append("  no flop traced to a pin")


def check(level, macros, limit_um, def_path, used_allowed=False):
    spares = Spares(level, macros)
    spares.used_allowed = used_allowed
    lines = []
    um = float(level.units)
    lines.append(f"Spare cells of {level.design or '?'} in {def_path}")

    if not spares.by_name:
        spares.fail("no spare cells")
        return lines, spares.failures
    pin_net = check_connections(spares)
    if used_allowed:
        find_used(spares, pin_net)
    total = len(spares.by_name)
    share = 100.0 * total / len(spares.cells) if spares.cells else 0.0
    lines.append(f"Placed cells: {len(spares.cells)}, spares: {total} ({share:.2f}%), "
                 f"clusters: {len(spares.members)}")

    # Counts
    by_type = {kind: 0 for kind in MASTER_PREFIX}
    by_clock = {}
    for cluster, kind in spares.by_name.values():
        by_type[kind] += 1
        clock = spares.clocks[cluster]
        by_clock[clock] = by_clock.get(clock, 0) + 1
    lines.append("By type: " + ", ".join(f"{kind} {count}" for kind, count in by_type.items()))
    lines.append("By clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items())))

    # Clusters
    lines.append("Clusters:")
    lines.append(f"  {'cluster':8} {'clock':8} {'centre (um)':>18} {'cells':>6} {'spread (um)':>12}")
    for cluster in sorted(spares.members):
        members = spares.members[cluster]
        xs = [x for _, x, _ in members.values()]
        ys = [y for _, _, y in members.values()]
        centre_x = (min(xs) + max(xs)) / 2
        centre_y = (min(ys) + max(ys)) / 2
        spread = max(abs(x - centre_x) + abs(y - centre_y) for _, x, y in members.values())
        lines.append(f"  {cluster:8} {spares.clocks[cluster]:8} ({centre_x / um:7.2f}, {centre_y / um:7.2f}) "
                     f"{len(members):6} {spread / um:12.2f}")
        missing = [kind for kind in MASTER_PREFIX if kind not in {k for k, _, _ in members.values()}]
        if missing:
            spares.fail(f"cluster {cluster} ({spares.clocks[cluster]}) lacks {' '.join(missing)}")
        taken = [kind for kind in MASTER_PREFIX if kind not in missing
                 and kind not in {k for k, _, _ in spares.unused(cluster).values()}]
        if taken:
            lines.append(f"  cluster {cluster} is no longer complete: no unused {', '.join(taken)}")

    # Reach
    # A change in the metal can only use up the pool, so at such a level the reach of the
    # clusters left complete is a figure for the next change, and the limit is not applied.
    distance, index, cluster = reach(spares.reach_cells, spares.extents())
    if used_allowed:
        if distance is None:
            lines.append("Reach: no complete cluster is left")
        else:
            name, x, y = spares.reach_cells[index]
            lines.append(f"Reach: {distance / um:.2f} um over the {len(spares.complete())} clusters left complete, "
                         f"reported and not bound at this level ({limit_um:g} um sized the pool of release 1.3), "
                         f"worst cell {name} at ({x / um:.2f}, {y / um:.2f}) um, nearest complete cluster {cluster}")
    elif distance is None:
        spares.fail("no complete cluster, so no reach")
    else:
        name, x, y = spares.reach_cells[index]
        lines.append(f"Reach: {distance / um:.2f} um (limit {limit_um:g} um), worst cell {name} "
                     f"at ({x / um:.2f}, {y / um:.2f}) um, nearest complete cluster {cluster}")
        if distance > limit_um * um:
            spares.fail(f"reach {distance / um:.2f} um exceeds {limit_um:g} um at {name} "
                        f"({x / um:.2f}, {y / um:.2f}) um, nearest complete cluster {cluster}")
    if spares.on_macros:
        name, x, y = spares.on_macros[0]
        lines.append(f"Left out of the reach: {len(spares.on_macros)} placed cells on a macro, "
                     f"such as {name} at ({x / um:.2f}, {y / um:.2f}) um")

    # Connections
    if used_allowed:
        check_used(spares, pin_net, lines)
    check_ties(spares, pin_net, lines)
    check_flops(spares, pin_net, lines)
    return lines, spares.failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--reach-limit", type=float, default=REACH_LIMIT_UM, help="in um")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--used-allowed", action="store_true",
                        help="the level is a change in the metal, which may take spares into use")
    args = parser.parse_args(argv)

    start = time.monotonic()
    try:
        macros = read_lefs(args.lef)
        level = read_def(args.def_path)
        lines, failures = check(level, macros, args.reach_limit, args.def_path, args.used_allowed)
    except (OSError, ValueError) as error:
        lines, failures = [], [str(error)]
    lines.append(f"Run time: {time.monotonic() - start:.1f} s")
    lines += [f"SPARES FAIL: {reason}" for reason in failures]
    lines.append("SPARES FAIL" if failures else "SPARES PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
