#!/usr/bin/env python3
import argparse
import re
import sys

WIRE_LAYERS = ("M2", "M3", "M4")
CUT_LAYERS = ("V1", "V2", "V3")
WIRING = re.compile(r"\s+\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
ATTRIBUTE = re.compile(r"\s+\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]")
PATH_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")
TOKEN = re.compile(r"(RECT|VIRTUAL)?\s*\(([^)]*)\)|(\S+)")


class Failure(Exception):
    pass


# LAYERS AND VIAS
def lef_vias(paths):
    order, vias = [], {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            if re.search(r"^\s*TYPE (ROUTING|CUT) ;", body, re.M) and name not in order:
                order.append(name)
        for name, body in re.findall(r"^\s*VIA (\S+)[^\n]*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            vias[name] = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
    return order, vias


def def_vias(text):
    section = re.search(r"^VIAS \d+ ;$(.*?)^END VIAS$", text, re.M | re.S)
    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section[1] if section else "", re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        vias[name] = list(layers.groups()) if layers else list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", body)))
    return vias


def via_layers(name, vias, order):
    if name not in vias:
        raise Failure(f"via {name} is defined in neither the LEF nor the DEF")
    layers = sorted(set(vias[name]), key=order.index)
    return layers[0], [layer for layer in layers if layer.startswith("V")], layers[-1]


# NETS SECTION
def nets_section(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        raise Failure("no NETS section")
    return match


def entries(body):
    found = {}
    for match in re.finditer(r"^ *- (\S+).*? ;$\n", body, re.M | re.S):
        found[match[1]] = match
    return found


def split_entry(entry):
    """The entry without its ' ;' and split into the part before the wiring, the wiring and the rest."""
    text = entry[:entry.rindex(" ;")]
    start = WIRING.search(text)
    if not start:
        return text, "", ""
    end = ATTRIBUTE.search(text, start.end())
    stop = end.start() if end else len(text)
    return text[:start.start()], text[start.start():stop], text[stop:]


def connections(head):
    return sorted(re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head))


# WIRING OF ONE NET
def wiring_shapes(wiring, vias, order):
    """Each wire, patch and via of the wiring, with its layers and its length in DEF units."""
    shapes = []
    starts = list(PATH_START.finditer(wiring))
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(wiring)
        layer, point = start[1], None
        for mark, numbers, word in TOKEN.findall(wiring[start.end():end]):
            if word in ("TAPER", "MASK", "STYLE", "TAPERRULE") or (word and word.isdigit()):
                continue
            if word:
                bottom, cuts, top = via_layers(word, vias, order)
                shapes.append(("via", word, cuts, point, 0))
                layer = top if layer == bottom else bottom
            elif mark == "RECT":
                shapes.append(("patch", layer, [layer], point, 0))
            elif mark == "VIRTUAL":
                point = tuple(point[i] if n == "*" else int(n) for i, n in enumerate(numbers.split()[:2]))
            else:
                last = point
                values = numbers.split()
                point = tuple(last[i] if n == "*" else int(n) for i, n in enumerate(values[:2]))
                if last is not None:
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    shapes.append(("wire", layer, [layer], point, length))
    return shapes


def wiring_faults(shapes):
    faults = []
    for kind, name, layers, point, _ in shapes:
        allowed = CUT_LAYERS if kind == "via" else WIRE_LAYERS
        where = f"( {point[0]} {point[1]} )" if point else "( ? )"
        for layer in layers:
            if layer not in allowed:
                faults.append(f"via {name} on {layer} at {where}" if kind == "via" else f"{kind} on {layer} at {where}")
    return faults


# SPLICE
def splice(patched_text, scratch_text, names, vias, order):
    patched_match = nets_section(patched_text)
    patched = entries(patched_match[1])
    scratch = entries(nets_section(scratch_text)[1])
    vias = {**vias, **def_vias(patched_text), **def_vias(scratch_text)}
    body = patched_match[1]
    replacements, faults, summary = [], [], []
    for name in names:
        if name not in patched:
            faults.append(f"{name}: not in the patched DEF")
            continue
        if name not in scratch:
            faults.append(f"{name}: not in the scratch DEF's NETS")
            continue
        head, old_wiring, rest = split_entry(patched[name][0])
        if old_wiring:
            faults.append(f"{name}: still has wiring in the patched DEF")
        scratch_head, wiring, _ = split_entry(scratch[name][0])
        if connections(scratch_head) != connections(head):
            faults.append(f"{name}: the scratch DEF connects other pins")
        if not wiring:
            faults.append(f"{name}: unrouted in the scratch DEF")
            continue
        shapes = wiring_shapes(wiring, vias, order)
        faults += [f"{name}: {fault}" for fault in wiring_faults(shapes)]
        length = sum(shape[4] for shape in shapes)
        cuts = sorted({cut for shape in shapes if shape[0] == "via" for cut in shape[2]})
        layers = sorted({shape[1] for shape in shapes if shape[0] != "via"})
        summary.append(f"{name} {length} {','.join(layers)} {','.join(cuts)}")
        replacements.append((patched[name].start(), patched[name].end(), head + wiring + rest + " ;\n"))
    if faults:
        raise Failure("\n".join(faults))
    pieces, at = [], 0
    for start, end, text in sorted(replacements):
        pieces += [body[at:start], text]
        at = end
    pieces.append(body[at:])
    spliced = "".join(pieces)
    return patched_text[:patched_match.start(1)] + spliced + patched_text[patched_match.end(1):], summary


def v1_points(text, names, vias, order):
    """Points of the V1 vias in the named nets, or in every net if names is None."""
    vias = {**vias, **def_vias(text)}
    points = {}
    for name, entry in entries(nets_section(text)[1]).items():
        if names is None or name in names:
            _, wiring, _ = split_entry(entry[0])
            shapes = wiring_shapes(wiring, vias, order) if wiring else []
            points[name] = {(shape[1], shape[3]) for shape in shapes if shape[0] == "via" and "V1" in shape[2]}
    return points


def strip(text, names):
    match = nets_section(text)
    found = entries(match[1])
    missing = [name for name in names if name not in found]
    if missing:
        raise Failure("not in the DEF: " + " ".join(missing))
    body, pieces, at = match[1], [], 0
    for entry in sorted((found[name] for name in names), key=lambda entry: entry.start()):
        head, _, rest = split_entry(entry[0])
        pieces += [body[at:entry.start()], head + rest + " ;\n"]
        at = entry.end()
    pieces.append(body[at:])
    return text[:match.start(1)] + "".join(pieces) + text[match.end(1):]


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        raise Failure(f"no nets listed in {path}")
    if len(set(names)) != len(names):
        raise Failure(f"a net is listed twice in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Splice the routed wiring of the changed nets into the patched DEF.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF (layers and vias)")
    parser.add_argument("--patched", required=True, help="patched DEF, or the routed DEF with --strip")
    parser.add_argument("--scratch", help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one name a line as in the DEF")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--summary", help="file for each spliced net's length, layers and cuts")
    parser.add_argument("--strip", action="store_true", help="write the patched DEF with the listed nets' wiring removed")
    parser.add_argument("--reference", help="routed DEF of the base release, against which the V1 vias are counted")
    arguments = parser.parse_args()

    try:
        names = read_names(arguments.nets)
        patched_text = open(arguments.patched).read()
        if arguments.strip:
            open(arguments.out, "w").write(strip(patched_text, names))
            print(f"stripped the wiring of {len(names)} nets into {arguments.out}")
            return 0
        if not arguments.scratch:
            raise Failure("--scratch is needed to splice")
        order, vias = lef_vias(arguments.lef)
        text, summary = splice(patched_text, open(arguments.scratch).read(), names, vias, order)
    except (Failure, OSError) as error:
        for line in str(error).splitlines():
            print(f"FAIL splice: {line}", file=sys.stderr)
        return 1
    open(arguments.out, "w").write(text)
    if arguments.reference:
        # A via counts on each of its layers, M1 included, so a V1 via away from every
        # V1 point of the base shows as new M1 metal, and one that is lost as M1 removed.
        base = v1_points(open(arguments.reference).read(), None, vias, order)
        now = v1_points(text, set(names), vias, order)
        base_points = set().union(*base.values())
        now_points = set().union(*v1_points(text, None, vias, order).values())
        new = sorted(name for name in names if now[name] - base_points)
        print(f"V1 vias of the changed nets at points new to the reference: {sum(len(now[name] - base_points) for name in names)} in {len(new)} nets")
        print(f"V1 vias of the reference missing from the output: {len(base_points - now_points)}")
    if arguments.summary:
        open(arguments.summary, "w").write("net length_dbu layers cuts\n" + "\n".join(summary) + "\n")
    print(f"spliced the wiring of {len(names)} nets into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
