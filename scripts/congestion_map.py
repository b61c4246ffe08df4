import argparse
import bisect
import fnmatch
import math
import re
import sys

BINS = ((1.0, "over 100%", "#d62728"), (0.9, "90% to 100%", "#ff8c1a"), (0.7, "70% to 90%", "#f2d43d"))
ESCAPE = re.compile(r"\\(.)")
SIDES = ("W", "E", "S", "N")


class Failure(Exception):
    pass


def fail(topic, message):
    raise Failure(f"{topic}: {message}")


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


# LEF
def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("lef", f"{path}: {error.strerror}")
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def closing(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    fail("lef", f"no END {name}")


def next_stop(tokens, start):
    while start < len(tokens) and tokens[start] != ";":
        start += 1
    return start + 1


def shapes(tokens):
    layer = None
    found = []
    for statement in statements(tokens):
        key = statement[0]
        if key == "LAYER":
            layer = statement[1]
        elif key in ("RECT", "POLYGON") and layer is not None:
            numbers = [float(t) for t in statement[1:] if re.match(r"^-?[\d.]+$", t)]
            if statement[1] == "MASK":
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            if len(xs) >= 2:
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return found


def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if token in ("LAYER", "MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and index + 1 < len(tokens):
                name = tokens[index + 1]
                end = closing(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if token == "LAYER":
                    layers[name] = read_layer(body)
                elif token == "MACRO":
                    macros[name] = read_macro(name, body)
                index = end + 2
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = closing(tokens, index + 1, token) + 2
            else:
                index = next_stop(tokens, index)
    return layers, macros


def read_layer(body):
    layer = {"type": None, "direction": None, "pitch": None, "offset": None}
    for statement in statements(body):
        key = statement[0]
        if key == "TYPE":
            layer["type"] = statement[1]
        elif key == "DIRECTION":
            layer["direction"] = statement[1]
        elif key == "PITCH":
            layer["pitch"] = [float(t) for t in statement[1:3]]
        elif key == "OFFSET":
            layer["offset"] = [float(t) for t in statement[1:3]]
    return layer


def read_macro(name, body):
    macro = {"name": name, "class": None, "size": None, "origin": (0.0, 0.0), "pins": [], "obstructions": []}
    index = 0
    while index < len(body):
        token = body[index]
        if token == "PIN":
            pin = body[index + 1]
            end = closing(body, index + 2, pin)
            read_pin(macro, body[index + 2:end])
            index = end + 2
        elif token == "OBS":
            end = body.index("END", index + 1)
            macro["obstructions"] += shapes(body[index + 1:end])
            index = end + 1
        else:
            stop = next_stop(body, index)
            statement = body[index:stop - 1]
            if token == "CLASS":
                macro["class"] = statement[1]
            elif token == "SIZE":
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif token == "ORIGIN":
                macro["origin"] = (float(statement[1]), float(statement[2]))
            index = stop
    if macro["size"] is None:
        fail("lef", f"macro {name} has no SIZE")
    return macro


def read_pin(macro, body):
    use = "SIGNAL"
    index = 0
    found = []
    while index < len(body):
        if body[index] == "PORT":
            end = body.index("END", index + 1)
            found += shapes(body[index + 1:end])
            index = end + 1
            continue
        stop = next_stop(body, index)
        if body[index] == "USE":
            use = body[index + 1]
        index = stop
    if use not in ("POWER", "GROUND"):
        macro["pins"] += found


# DEF

def orient_point(orient, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def orient_offset(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box_of(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def numbers_in(text):
    return [int(round(float(n))) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]


def read_def(path):
    design = {"dbu": 1000, "die": None, "tracks": {}, "grid": {"X": [], "Y": []}, "components": [],
              "pins": [], "blockages": [], "power": [], "name": None}
    skip = {"NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES",
            "PROPERTYDEFINITIONS", "SCANCHAINS"}
    section = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        fail("def", f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section in skip:
                    continue
                pending.append(line.strip())
                if pending[-1].endswith(";"):
                    statement = " ".join(pending)
                    pending = []
                    if statement.startswith("-"):
                        read_def_entry(design, section, statement)
                continue
            pending.append(line.strip())
            if not pending[-1].endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            key = statement.split()[0]
            if key in skip or key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                section = key
            elif key == "DESIGN":
                design["name"] = statement.split()[1]
            elif key == "UNITS":
                design["dbu"] = int(statement.split()[3])
            elif key == "DIEAREA":
                points = numbers_in(statement)
                if len(points) >= 4:
                    design["die"] = box_of(list(zip(points[0::2], points[1::2])))
            elif key == "TRACKS":
                parts = statement.rstrip(";").split()
                axis, start, count, step = parts[1], int(parts[2]), int(parts[4]), int(parts[6])
                for layer in parts[parts.index("LAYER") + 1:]:
                    positions = design["tracks"].setdefault((layer, axis), set())
                    positions.update(start + step * k for k in range(count))
            elif key == "GCELLGRID":
                parts = statement.rstrip(";").split()
                axis, start, count, step = parts[1], int(parts[2]), int(parts[4]), int(parts[6])
                design["grid"][axis] += [start + step * k for k in range(count)]
    if design["die"] is None:
        fail("def", f"{path} has no DIEAREA")
    die = design["die"]
    if die[2] <= die[0] or die[3] <= die[1]:
        fail("def", f"{path} has an empty DIEAREA")
    return design


def read_def_entry(design, section, statement):
    if section == "COMPONENTS":
        parts = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            design["components"].append({"name": unescape(parts[1]), "master": parts[2],
                                         "at": (int(placed.group(2)), int(placed.group(3))),
                                         "orient": placed.group(4)})
    elif section == "PINS":
        read_def_pin(design, statement)
    elif section == "BLOCKAGES":
        parts = statement.split()
        if parts[1] != "LAYER":
            return
        layer = parts[2]
        for match in re.finditer(r"(RECT|POLYGON)((?: \( -?\d+ -?\d+ \))+)", statement):
            points = numbers_in(match.group(2))
            design["blockages"].append((layer,) + box_of(list(zip(points[0::2], points[1::2]))))
    elif section == "SPECIALNETS":
        read_special_wires(design, statement)


def read_special_wires(design, statement):
    # Zero-width entries are the power vias, which are left out.
    wire = r"(?:ROUTED|FIXED|COVER|NEW) (\S+) (\d+)((?: \+ \w+ \w+)*)((?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \))+)"
    for match in re.finditer(wire, statement):
        layer, width = match.group(1), int(match.group(2))
        if width == 0:
            continue
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", match.group(4)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        half = width // 2
        for start, end in zip(points, points[1:] or points):
            x1, y1, x2, y2 = box_of([start, end])
            if y1 == y2:
                design["power"].append((layer, x1, y1 - half, x2, y2 + half))
            elif x1 == x2:
                design["power"].append((layer, x1 - half, y1, x2 + half, y2))


def read_def_pin(design, statement):
    name = unescape(statement.split()[1])
    if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
        return
    for port in re.split(r"\+ PORT\b", statement):
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            continue
        x, y, orient = int(placed.group(2)), int(placed.group(3)), placed.group(4)
        for match in re.finditer(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            layer = match.group(1)
            corners = [orient_offset(orient, int(match.group(2)), int(match.group(3))),
                       orient_offset(orient, int(match.group(4)), int(match.group(5)))]
            box = box_of([(x + dx, y + dy) for dx, dy in corners])
            design["pins"].append({"name": name, "layer": layer, "box": box})


def place_macro(component, macro, dbu):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    at_x, at_y = component["at"]
    orient = component["orient"]

    def place(box):
        corners = [orient_point(orient, box[0] + origin_x, box[1] + origin_y, width, height),
                   orient_point(orient, box[2] + origin_x, box[3] + origin_y, width, height)]
        x1, y1, x2, y2 = box_of(corners)
        return (at_x + round(x1 * dbu), at_y + round(y1 * dbu), at_x + round(x2 * dbu), at_y + round(y2 * dbu))

    outline = place((-origin_x, -origin_y, width - origin_x, height - origin_y))
    return {
        "name": component["name"], "master": macro["name"], "outline": outline,
        "pins": [(s[0], place(s[1:])) for s in macro["pins"]],
        "obstructions": [(s[0], place(s[1:])) for s in macro["obstructions"]],
    }


# GUIDES
def read_guides(path, known_layers, used_layers):
    try:
        handle = open(path)
    except OSError as error:
        fail("guides", f"{path}: {error.strerror}")
    boxes = []
    ignored = {}
    nets = 0
    net = None
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words == ["("]:
                    if net is None:
                        fail("guides", f"{path}:{number}: '(' without a net name")
                    inside = True
                    nets += 1
                elif len(words) == 1:
                    net = words[0]
                else:
                    fail("guides", f"{path}:{number}: unparsed line '{line.strip()}'")
                continue
            if words == [")"]:
                inside = False
                net = None
                continue
            if len(words) != 5 or not all(re.match(r"^-?\d+$", w) for w in words[:4]):
                fail("guides", f"{path}:{number}: unparsed line '{line.strip()}'")
            layer = words[4]
            if layer not in known_layers:
                fail("guides", f"{path}:{number}: layer {layer} is not a routing layer of the LEF")
            if layer not in used_layers:
                ignored[layer] = ignored.get(layer, 0) + 1
                continue
            x1, y1, x2, y2 = (int(w) for w in words[:4])
            boxes.append((nets, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if inside:
        fail("guides", f"{path}: net {net} is not closed")
    if nets == 0 or not boxes:
        fail("guides", f"{path} holds no guide box on {' '.join(sorted(used_layers))}")
    return boxes, ignored, nets


# GRID
def grid_lines(lines, low, high, step):
    if not lines:
        if step is None:
            fail("def", "no GCELLGRID and no --gcell size")
        lines = list(range(low, high, step))
    lines = sorted(set(v for v in lines if low <= v < high))
    if not lines or lines[0] > low:
        lines.insert(0, low)
    return lines + [high]


def spanned(bounds, low, high):
    first = bisect.bisect_right(bounds, low) - 1
    last = bisect.bisect_left(bounds, high) - 1
    return max(first, 0), min(last, len(bounds) - 2)


def count_tracks(positions, bounds):
    counts = [0] * (len(bounds) - 1)
    for position in positions:
        index = bisect.bisect_right(bounds, position) - 1
        if 0 <= index < len(counts) and position < bounds[-1]:
            counts[index] += 1
    return counts


def layer_tracks(design, layers, name, horizontal, die):
    axis = "Y" if horizontal else "X"
    positions = design["tracks"].get((name, axis))
    if positions:
        return sorted(positions)
    pitch = layers[name]["pitch"]
    offset = layers[name]["offset"] or [0.0, 0.0]
    if not pitch:
        fail("lef", f"layer {name} has no PITCH and the DEF no TRACKS for it")
    dbu = design["dbu"]
    step = round((pitch[1] if horizontal and len(pitch) > 1 else pitch[0]) * dbu)
    start_offset = round((offset[1] if horizontal and len(offset) > 1 else offset[0]) * dbu)
    low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
    start = low + start_offset % step
    return list(range(start, high, step))


def capacity_map(design, layers, used, horizontal, xs, ys, obstructions, adjustment):
    columns, rows = len(xs) - 1, len(ys) - 1
    total = [0.0] * (columns * rows)
    per_layer = {}
    die = design["die"]
    for name in used:
        tracks = layer_tracks(design, layers, name, horizontal, die)
        free = 1.0 - adjustment[name]
        across = count_tracks(tracks, ys if horizontal else xs)
        cells = [0.0] * (columns * rows)
        for i in range(columns):
            for j in range(rows):
                cells[i * rows + j] = across[j] if horizontal else across[i]
        # A track is lost where an obstruction comes within half a pitch of it, in the share of
        # the gcell's length that the obstruction covers.
        half = (tracks[1] - tracks[0]) / 2 if len(tracks) > 1 else 0
        lines = ys if horizontal else xs
        bounds = xs if horizontal else ys
        blocked = {}
        for layer, box in obstructions:
            if layer != name:
                continue
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            interval = (box[0], box[2]) if horizontal else (box[1], box[3])
            for track in range(bisect.bisect_right(tracks, low - half), bisect.bisect_left(tracks, high + half)):
                blocked.setdefault(track, []).append(interval)
        for track, intervals in blocked.items():
            across_index = bisect.bisect_right(lines, tracks[track]) - 1
            if not 0 <= across_index < len(lines) - 1:
                continue
            merged = []
            for low, high in sorted(intervals):
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            for low, high in merged:
                first, last = spanned(bounds, low, high)
                for along_index in range(first, last + 1):
                    covered = min(high, bounds[along_index + 1]) - max(low, bounds[along_index])
                    if covered <= 0:
                        continue
                    share = covered / (bounds[along_index + 1] - bounds[along_index])
                    i, j = (along_index, across_index) if horizontal else (across_index, along_index)
                    cells[i * rows + j] -= share
        for index, value in enumerate(cells):
            total[index] += max(value, 0) * free
        per_layer[name] = sum(max(v, 0) for v in cells) * free
    return total, per_layer


def usage_map(boxes, used, horizontal, xs, ys, mode):
    columns, rows = len(xs) - 1, len(ys) - 1
    usage = [0] * (columns * rows)
    crossings = [0] * (columns * rows)
    seen = set()
    for net, layer, x1, y1, x2, y2 in boxes:
        if layer not in used:
            continue
        i1, i2 = spanned(xs, x1, x2)
        j1, j2 = spanned(ys, y1, y2)
        if mode == "edges":
            # The edge between a gcell and the next one along the layer is kept at the first.
            if horizontal:
                edges = [i * rows + j for i in range(i1, i2) for j in range(j1, j2 + 1)]
            else:
                edges = [i * rows + j for i in range(i1, i2 + 1) for j in range(j1, j2)]
            for edge in edges:
                if (net, layer, edge) not in seen:
                    seen.add((net, layer, edge))
                    crossings[edge] += 1
            continue
        for i in range(i1, i2 + 1):
            for j in range(j1, j2 + 1):
                usage[i * rows + j] += 1
    if mode == "edges":
        for i in range(columns):
            for j in range(rows):
                index = i * rows + j
                before = (index - rows if i > 0 else None) if horizontal else (index - 1 if j > 0 else None)
                usage[index] = max(crossings[index], crossings[before] if before is not None else 0)
    return usage


# REGIONS
def pin_face(macro):
    x1, y1, x2, y2 = macro["outline"]
    tolerance = max(1, min(x2 - x1, y2 - y1) // 50)
    counts = dict.fromkeys(SIDES, 0)
    for _, (px1, py1, px2, py2) in macro["pins"]:
        if px1 - x1 <= tolerance:
            counts["W"] += 1
        if x2 - px2 <= tolerance:
            counts["E"] += 1
        if py1 - y1 <= tolerance:
            counts["S"] += 1
        if y2 - py2 <= tolerance:
            counts["N"] += 1
    side = max(SIDES, key=lambda s: counts[s])
    return side if counts[side] else None


def strip(box, side, depth, die):
    x1, y1, x2, y2 = box
    found = {"W": (x1 - depth, y1, x1, y2), "E": (x2, y1, x2 + depth, y2),
             "S": (x1, y1 - depth, x2, y1), "N": (x1, y2, x2, y2 + depth)}[side]
    return (max(found[0], die[0]), max(found[1], die[1]), min(found[2], die[2]), min(found[3], die[3]))


def pin_clusters(pins, die, depth, gap):
    by_side = {side: [] for side in SIDES}
    for pin in pins:
        x1, y1, x2, y2 = pin["box"]
        distances = {"W": x1 - die[0], "E": die[2] - x2, "S": y1 - die[1], "N": die[3] - y2}
        side = min(SIDES, key=lambda s: distances[s])
        along = (y1, y2) if side in ("W", "E") else (x1, x2)
        by_side[side].append(along)
    regions = []
    for side in SIDES:
        spans = sorted(by_side[side])
        groups = []
        for low, high in spans:
            if groups and low - groups[-1][1] <= gap:
                groups[-1] = [groups[-1][0], max(groups[-1][1], high), groups[-1][2] + 1]
            else:
                groups.append([low, high, 1])
        for number, (low, high, count) in enumerate(groups):
            if side == "W":
                box = (die[0], low, die[0] + depth, high)
            elif side == "E":
                box = (die[2] - depth, low, die[2], high)
            elif side == "S":
                box = (low, die[1], high, die[1] + depth)
            else:
                box = (low, die[3] - depth, high, die[3])
            label = f"pins {side}" + (f"{number + 1}" if len(groups) > 1 else "")
            box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
            regions.append((label, label, box, f"{count} pin" + ("s" if count > 1 else "")))
    return regions


# ROUTER REPORT
def read_router_report(path, dbu):
    try:
        text = open(path).read()
    except OSError as error:
        fail("router", f"{path}: {error.strerror}")
    entries = []
    for block in re.split(r"(?=violation type:)", text):
        if not block.strip():
            continue
        kind = re.search(r"violation type:\s*(\w+)", block)
        comment = re.search(r"capacity:(\d+)\s+usage:(\d+)", block)
        bbox = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if not (kind and comment and bbox):
            fail("router", f"{path}: unparsed entry '{block.strip()[:80]}'")
        box = [round(float(v) * dbu) for v in bbox.groups()]
        if kind.group(1)[0].upper() not in "HV":
            fail("router", f"{path}: direction {kind.group(1)} is neither horizontal nor vertical")
        entries.append({"direction": kind.group(1), "capacity": int(comment.group(1)),
                        "usage": int(comment.group(2)), "box": box})
    return entries


# PICTURE
def draw(path, size, die, dbu, xs, ys, values, macros, pins, regions):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail("png", f"no klayout module in {sys.executable}")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion")
    width, height = die[2] - die[0], die[3] - die[1]
    legend_width = max(width // 3, height // 2)
    pixel = (width + legend_width) / size
    numbers = {}

    def layer(key):
        numbers[key] = len(numbers) + 1
        return layout.layer(numbers[key], 0)

    bin_layers = [layer(label) for _, label, _ in BINS]
    die_layer, macro_layer, pin_layer, region_layer, text_layer = (
        layer(key) for key in ("die", "macros", "pins", "regions", "texts"))

    # GCELLS
    rows = len(ys) - 1
    filled = [db.Region() for _ in BINS]
    for index, value in enumerate(values):
        for k, (threshold, _, _) in enumerate(BINS):
            if value > threshold or (k == len(BINS) - 1 and value >= threshold):
                i, j = divmod(index, rows)
                filled[k].insert(db.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]))
                break
    for k, region in enumerate(filled):
        top.shapes(bin_layers[k]).insert(region.merged())

    # OUTLINES AND PINS
    top.shapes(die_layer).insert(db.Box(*die))
    for macro in macros:
        top.shapes(macro_layer).insert(db.Box(*macro["outline"]))
    # Pins are far below a pixel, so each is drawn a few pixels wide.
    marker = max(int(1.5 * pixel), 1)
    for x1, y1, x2, y2 in pins:
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        top.shapes(pin_layer).insert(db.Box(min(x1, cx - marker), min(y1, cy - marker),
                                            max(x2, cx + marker), max(y2, cy + marker)))
    for number, (_, _, box, _) in enumerate(regions, 1):
        top.shapes(region_layer).insert(db.Box(*box))
        top.shapes(text_layer).insert(db.Text(f"R{number}", db.Trans(box[0] + int(3 * pixel), box[1] + int(3 * pixel))))

    # LEGEND
    step = int(18 * pixel)
    square = int(12 * pixel)
    left = die[2] + int(16 * pixel)
    entries = [(bin_layers[k], label) for k, (_, label, _) in enumerate(BINS)]
    entries += [(macro_layer, "macro"), (pin_layer, "pin"), (region_layer, "region")]
    entries += [(None, f"R{number} {short}") for number, (_, short, _, _) in enumerate(regions, 1)]
    for number, (shape_layer, label) in enumerate(entries):
        y = die[3] - (number + 1) * step
        offset = square + int(6 * pixel) if shape_layer is not None else 0
        if shape_layer is not None:
            top.shapes(shape_layer).insert(db.Box(left, y, left + square, y + square))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(left + offset, y)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    styles = {"die": ("#000000", False, 2), "macros": ("#1f3f9f", True, 2), "pins": ("#107a2e", True, 1),
              "regions": ("#7b2fbe", False, 2), "texts": ("#000000", False, 1)}
    for _, label, colour in BINS:
        styles[label] = (colour, True, 1)
    for key in ["macros"] + [label for _, label, _ in reversed(BINS)] + ["regions", "pins", "die", "texts"]:
        colour, fill, line = styles[key]
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[key]}/0@{index + 1}"
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = (5 if key == "macros" else 0) if fill else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = int(8 * pixel)
    shown = db.Box(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin)
    view.zoom_box(db.DBox(shown.left * layout.dbu, shown.bottom * layout.dbu,
                          shown.right * layout.dbu, shown.top * layout.dbu))
    view.save_image(path, size, int(size * shown.height() / shown.width()))


# SUMMARY
def describe(value):
    return "blocked" if math.isinf(value) else f"{100 * value:.0f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True,
                        help="the technology LEF and the LEFs of every placed master")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers that carry signals")
    parser.add_argument("--adjustment", nargs="+", default=["0"], metavar="SHARE|LAYER=SHARE",
                        help="share of the tracks held back, on every layer or on one")
    parser.add_argument("--png")
    parser.add_argument("--size", type=int, default=1200)
    parser.add_argument("--gcell", type=float, help="gcell size in um where the DEF has no GCELLGRID")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X1,Y1,X2,Y2")
    parser.add_argument("--face-macros", default="*", help="masters whose pin face gets a channel region")
    parser.add_argument("--face-depth", type=float, default=5.0, help="depth of a pin channel in um")
    parser.add_argument("--cluster-depth", type=float, default=5.0, help="depth of a pin cluster band in um")
    parser.add_argument("--cluster-gap", type=float, default=10.0, help="gap in um that splits a pin cluster")
    parser.add_argument("--usage", choices=("boxes", "edges"), default="boxes",
                        help="boxes: every guide box that covers a gcell; "
                             "edges: a net's boxes where they cross a gcell edge, the gcell's worse edge")
    parser.add_argument("--power-wires", action="store_true",
                        help="tracks under the power nets' wires are lost too")
    parser.add_argument("--router-report", help="the router's list of gcell edges over capacity")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        run(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


def run(arguments):
    layers, masters = read_lefs(arguments.lef)
    routing = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
    if not routing:
        fail("lef", "no routing layer in the LEFs")
    for name in arguments.layers:
        if name not in routing:
            fail("layers", f"{name} is not a routing layer of the LEF")
        if layers[name]["direction"] not in ("HORIZONTAL", "VERTICAL"):
            fail("layers", f"{name} has no DIRECTION")
    adjustment = {}
    for text in sorted(arguments.adjustment, key=lambda t: "=" in t):
        match = re.match(r"^(?:(\w+)=)?(\d*\.?\d+)$", text)
        if not match or float(match.group(2)) >= 1:
            fail("adjustment", f"'{text}' is not a share below 1 or LAYER=SHARE")
        if match.group(1) is None:
            adjustment.update(dict.fromkeys(arguments.layers, float(match.group(2))))
        elif match.group(1) in arguments.layers:
            adjustment[match.group(1)] = float(match.group(2))
        else:
            fail("adjustment", f"{match.group(1)} is not among --layers")
    for name in arguments.layers:
        adjustment.setdefault(name, 0.0)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    step = round(arguments.gcell * dbu) if arguments.gcell else None
    xs = grid_lines(design["grid"]["X"], die[0], die[2], step)
    ys = grid_lines(design["grid"]["Y"], die[1], die[3], step)
    columns, rows = len(xs) - 1, len(ys) - 1

    # MACROS
    macros = []
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if unknown:
        fail("def", f"{len(unknown)} masters missing from the LEFs, first {' '.join(unknown[:5])}")
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            macros.append(place_macro(component, master, dbu))
    obstructions = [o for m in macros for o in m["obstructions"]]
    obstructions += [(b[0], b[1:]) for b in design["blockages"]]
    if arguments.power_wires:
        obstructions += [(w[0], w[1:]) for w in design["power"]]

    # MAPS
    horizontal = [n for n in arguments.layers if layers[n]["direction"] == "HORIZONTAL"]
    vertical = [n for n in arguments.layers if layers[n]["direction"] == "VERTICAL"]
    boxes, ignored, nets = read_guides(arguments.guides, routing, set(arguments.layers))
    capacity_h, per_layer = capacity_map(design, layers, horizontal, True, xs, ys, obstructions, adjustment)
    capacity_v, more = capacity_map(design, layers, vertical, False, xs, ys, obstructions, adjustment)
    per_layer.update(more)
    usage_h = usage_map(boxes, set(horizontal), True, xs, ys, arguments.usage)
    usage_v = usage_map(boxes, set(vertical), False, xs, ys, arguments.usage)

    def ratio(usage, capacity):
        if capacity > 0:
            return usage / capacity
        return math.inf if usage else 0.0

    values = [max(ratio(uh, ch), ratio(uv, cv)) for uh, ch, uv, cv in zip(usage_h, capacity_h, usage_v, capacity_v)]

    # REGIONS
    regions = []
    for macro in macros:
        if not fnmatch.fnmatch(macro["master"], arguments.face_macros):
            continue
        side = pin_face(macro)
        if side:
            box = strip(macro["outline"], side, round(arguments.face_depth * dbu), die)
            if box[2] > box[0] and box[3] > box[1]:
                regions.append((f"channel {macro['name']}", f"channel {macro['name'].split('.')[0]}", box,
                                f"{macro['master']} pin face {side}"))
    regions += pin_clusters(design["pins"], die, round(arguments.cluster_depth * dbu),
                            round(arguments.cluster_gap * dbu))
    for text in arguments.region:
        match = re.match(r"^([^=]+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)$", text)
        if not match:
            fail("region", f"'{text}' is not NAME=X1,Y1,X2,Y2 in um")
        box = tuple(round(float(v) * dbu) for v in match.groups()[1:])
        regions.append((match.group(1), match.group(1), box, "given"))

    def um(value):
        return f"{value / dbu:.3f}"

    def gcell_box(index):
        i, j = divmod(index, rows)
        return f"({um(xs[i])}, {um(ys[j])}) - ({um(xs[i + 1])}, {um(ys[j + 1])})"

    def inside(box):
        i1, i2 = spanned(xs, box[0], box[2])
        j1, j2 = spanned(ys, box[1], box[3])
        return [i * rows + j for i in range(i1, i2 + 1) for j in range(j1, j2 + 1)]

    def line(name, indices, note):
        over = sum(1 for k in indices if values[k] > 1.0)
        high = sum(1 for k in indices if values[k] > 0.9)
        worst = max(indices, key=lambda k: values[k]) if indices else None
        where = f"worst {describe(values[worst])} at {gcell_box(worst)}" if worst is not None else "no gcell"
        print(f"REGION {name}: {len(indices)} gcells, over 100% {over}, over 90% {high}, {where}"
              + (f" ({note})" if note else ""))

    # SUMMARY
    print(f"congestion map of {design['name']}: die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, "
          f"{columns} x {rows} gcells, H {' '.join(horizontal)}, V {' '.join(vertical)}, "
          "adjustment " + " ".join(f"{name} {adjustment[name]:g}" for name in arguments.layers))
    print(f"guides: {nets} nets, {len(boxes)} boxes on the signal layers"
          + "".join(f", {count} on {name} left out" for name, count in sorted(ignored.items()))
          + {"boxes": ", every box counted in each gcell that it covers",
             "edges": ", a net counted at each gcell edge that it crosses"}[arguments.usage])
    print("capacity (tracks after adjustment, summed over gcells): "
          + ", ".join(f"{name} {per_layer[name]:.0f}" for name in arguments.layers)
          + f"; usage: H {sum(usage_h)}, V {sum(usage_v)}")
    print(f"macros: {len(macros)} ({', '.join(sorted({m['master'] for m in macros})) or 'none'}), "
          f"{len(obstructions)} obstructions" + (" with the power wires" if arguments.power_wires else "")
          + f", level pin shapes {len(design['pins'])}")
    print(f"colour key: blank below {100 * BINS[-1][0]:.0f}%, "
          + ", ".join(f"{label} {colour}" for _, label, colour in reversed(BINS))
          + "; macros blue, pins green, regions violet")
    line("die", list(range(columns * rows)), "")
    for number, (name, _, box, note) in enumerate(regions, 1):
        line(f"R{number} {name} ({um(box[0])}, {um(box[1])}) - ({um(box[2])}, {um(box[3])})", inside(box), note)
    ranked = sorted(range(columns * rows), key=lambda k: (-values[k], k))[:arguments.worst]
    for k in ranked:
        print(f"WORST {gcell_box(k)}: {describe(values[k])}, H {usage_h[k]}/{capacity_h[k]:.1f}, "
              f"V {usage_v[k]}/{capacity_v[k]:.1f}")

    # AGREEMENT
    if arguments.router_report:
        entries = read_router_report(arguments.router_report, dbu)
        compare(entries, xs, ys, values, {"H": (usage_h, capacity_h), "V": (usage_v, capacity_v)}, um)

    if arguments.png:
        draw(arguments.png, arguments.size, die, dbu, xs, ys, values, macros,
             [p["box"] for p in design["pins"]] + [b for m in macros for _, b in m["pins"]], regions)
        print(f"picture: {arguments.png}")


def compare(entries, xs, ys, values, maps, um):
    rows = len(ys) - 1
    if not entries:
        print("ROUTER no gcell edge over capacity in the router's report")
    gcells = {}
    capacity_ratios = []
    usage_ratios = []
    for entry in entries:
        cx = (entry["box"][0] + entry["box"][2]) / 2
        cy = (entry["box"][1] + entry["box"][3]) / 2
        i = bisect.bisect_right(xs, cx) - 1
        j = bisect.bisect_right(ys, cy) - 1
        if not (0 <= i < len(xs) - 1 and 0 <= j < rows):
            fail("router", f"entry at ({um(cx)}, {um(cy)}) lies off the die")
        index = i * rows + j
        gcells.setdefault(index, []).append(entry)
        usage_here, capacity_here = maps[entry["direction"][0].upper()]
        usage, capacity = usage_here[index], capacity_here[index]
        if entry["capacity"]:
            capacity_ratios.append(capacity / entry["capacity"])
        if entry["usage"]:
            usage_ratios.append(usage / entry["usage"])
    ours = {k for k, v in enumerate(values) if v > 1.0}
    near = set()
    for k in gcells:
        i, j = divmod(k, rows)
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                if 0 <= i + di < len(xs) - 1 and 0 <= j + dj < rows:
                    near.add((i + di) * rows + j + dj)
    directions = {}
    for entry in entries:
        directions[entry["direction"]] = directions.get(entry["direction"], 0) + 1

    def middle(numbers):
        numbers = sorted(numbers)
        return numbers[len(numbers) // 2] if numbers else float("nan")

    print(f"ROUTER {len(entries)} gcell edges over capacity ("
          + ", ".join(f"{count} {name}" for name, count in sorted(directions.items()))
          + f") in {len(gcells)} gcells")
    for threshold in (1.0, 0.9, 0.7):
        hit = sum(1 for k in gcells if values[k] > threshold)
        print(f"ROUTER gcells over {100 * threshold:.0f}% here: {hit} of {len(gcells)}")
    print(f"ROUTER of the {len(ours)} gcells over 100% here, {len(ours & set(gcells))} are in the router's list "
          f"and {len(ours & near)} within one gcell of it")
    print(f"ROUTER at the router's gcells, capacity here / router's: median {middle(capacity_ratios):.2f}; "
          f"usage here / router's: median {middle(usage_ratios):.2f}")
    for k in sorted(gcells, key=lambda k: -values[k])[:5]:
        entry = gcells[k][0]
        i, j = divmod(k, rows)
        usage_here, capacity_here = maps[entry["direction"][0].upper()]
        mine = (usage_here[k], capacity_here[k])
        print(f"ROUTER ({um(xs[i])}, {um(ys[j])}) {entry['direction']}: router {entry['usage']}/{entry['capacity']}, "
              f"here {mine[0]}/{mine[1]:.1f} ({describe(values[k])})")


if __name__ == "__main__":
    main()
