"""Map the change's gates onto the spare cells of release 1.3's routed top."""
import argparse
import collections
import json
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from metal_taps import OUTPUTS, held_nets, read_netlist  # noqa: E402

# SPARE TYPES
# Each gate function, the spare types that can take it, the pin of the spare for each pin
# of the gate, and the inputs tied to the cluster's low or high net. A substitute costs a
# few micrometres more than the spare of the gate's own type.
CHOICES = {
    "INV": [("inv", {"A": "A"}, {}, 0), ("xor2", {"A": "A"}, {"B": "high"}, 4),
            ("xnor2", {"A": "A"}, {"B": "low"}, 4)],
    "BUF": [("buf", {"A": "A"}, {}, 0), ("xor2", {"A": "A"}, {"B": "low"}, 4),
            ("xnor2", {"A": "A"}, {"B": "high"}, 4)],
    "NAND2": [("nand2", {"A": "A", "B": "B"}, {}, 0), ("oai21", {"A": "A1", "B": "B"}, {"A2": "low"}, 4)],
    "NOR2": [("nor2", {"A": "A", "B": "B"}, {}, 0), ("aoi21", {"A": "A1", "B": "B"}, {"A2": "high"}, 4)],
    "AOI21": [("aoi21", {"A1": "A1", "A2": "A2", "B": "B"}, {}, 0)],
    "OAI21": [("oai21", {"A1": "A1", "A2": "A2", "B": "B"}, {}, 0)],
    "XOR2": [("xor2", {"A": "A", "B": "B"}, {}, 0)],
    "XNOR2": [("xnor2", {"A": "A", "B": "B"}, {}, 0)],
}
REPEATER_SPAN = 50.0


def fail(message):
    print(f"MAP FAIL: {message}")
    sys.exit(1)


def read_positions(path):
    text = open(path).read()
    body = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    positions = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
        name, cell, rest = match.groups()
        place = re.search(r"\( (-?\d+) (-?\d+) \)", rest)
        if place:
            positions[name.replace("\\", "")] = (cell, int(place.group(1)) / 1000, int(place.group(2)) / 1000)
    return positions


def read_delta(path):
    text = open(path).read()
    gates = []
    for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        function = cell.split("_")[0]
        function = re.sub(r"x\d+$", "", function)
        if function not in CHOICES:
            fail(f"{name}: no spare type takes {cell}")
        gates.append({"name": name, "function": function, "pins": pins})
    return gates


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.3's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.3's final DEF")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--delta", required=True, help="the change's gates, synthesized onto spare types")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells, driver, loads = read_netlist(arguments.netlist)
    positions = read_positions(arguments.def_file)
    taps = json.load(open(arguments.taps))
    gates = read_delta(arguments.delta)
    held = held_nets(arguments.def_file)
    report = []

    def at(cell):
        return positions[cell][1:]

    def register(name):
        found = [cell for cell in cells if cell.split("$")[0] == name]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} cells")
        return found[0]

    # SPARES
    spares = {}
    for name, (cell, x, y) in positions.items():
        match = re.match(r"spare_(\d+)_(\w+)_(inv|buf|nand2|nor2|aoi21|oai21|xor2|xnor2|flop)_(\d+)$", name)
        if match:
            cluster, clock, kind, _ = match.groups()
            spares[name] = {"cluster": int(cluster), "clock": clock, "type": kind, "cell": cell, "at": (x, y),
                            "low": f"spare_{cluster}_{clock}_low", "high": f"spare_{cluster}_{clock}_high"}
    for name, spare in spares.items():
        pins = cells[name][1]
        loaded = [n for k, n in pins.items() if k in OUTPUTS and loads.get(n)]
        if loaded:
            fail(f"{name} is not a free spare")
    free = set(spares)

    # THE TWO NEW REGISTERS
    # The flag sits beside STATUS bits [4:0] on a clk spare, and its clear bit beside their
    # clear bits on an axi_clk spare. Each follows its neighbour in that neighbour's chain.
    flops = []
    for register_name, neighbour, clock in (("u_bin_dist.status_flags[5]", "u_bin_dist.status_flags[4]", "clk"),
                                            ("u_axi_regs.status_clear[5]", "u_axi_regs.status_clear[4]", "axi_clk")):
        beside = register(neighbour)
        choices = [s for s in free if spares[s]["type"] == "flop" and spares[s]["clock"] == clock]
        if not choices:
            fail(f"no free {clock} spare flop")
        chosen = min(choices, key=lambda s: (distance(spares[s]["at"], at(beside)), s))
        free.discard(chosen)
        # The new register follows the nearest flop of its clock domain whose output net is
        # wired on M2 to M4 alone, since that net is routed again.
        domain = cells[beside][1]["CLK"]
        def clock_root(net):
            for _ in range(12):
                source = driver.get(net)
                if source is None:
                    return net
                pins = cells[source[0]][1]
                inputs = [n for k, n in pins.items() if k not in OUTPUTS and k in ("A", "CLK")]
                if not inputs:
                    return net
                net = inputs[0]
            return net
        root = clock_root(domain)
        neighbours = [c for c, (cell, pins) in cells.items()
                      if cell.startswith("SDF") and not c.startswith("spare_") and pins.get("QN") not in held
                      and clock_root(pins.get("CLK", "")) == root and c in positions
                      and len([1 for l, p in loads.get(pins["QN"], []) if p == "SI"]) == 1]
        if not neighbours:
            fail(f"no flop of {neighbour}'s clock with an output wired below M5")
        beside = min(neighbours, key=lambda c: (distance(at(c), spares[chosen]["at"]), c))
        out = cells[beside][1]["QN"]
        followers = [(c, p) for c, p in loads[out] if p == "SI"]
        if len(followers) != 1:
            fail(f"{neighbour}: {len(followers)} scan followers")
        flops.append({"spare": chosen, "register": register_name, "neighbour": beside,
                      "scan_in": out, "scan_enable": cells[beside][1]["SE"],
                      "follower": {"cell": followers[0][0], "pin": "SI"}, "at": spares[chosen]["at"]})
        report.append(f"register {register_name}: {chosen} at ({spares[chosen]['at'][0]:.1f}, "
                      f"{spares[chosen]['at'][1]:.1f}), {distance(spares[chosen]['at'], at(register(neighbour))):.1f} um "
                      f"from {neighbour}; follows {beside} in its scan chain")
    flag, clear = flops

    # NETS OF THE CHANGE
    # Inputs come from the taps and the new registers' outputs. Outputs go to new nets,
    # which take the loads or pins of the net that they replace.
    ports = {"flag_n": "metal_flag_n", "clear_n": "metal_clear_n", "flag_next": "metal_flag_next",
             "clear_next": "metal_clear_next", "partial_end": "metal_partial_end",
             "partial_end_far": "metal_partial_end_far"}
    for symbol, entry in taps.items():
        if entry["net"] is not None:
            ports[re.sub(r"\W", "_", symbol).strip("_")] = entry["net"]
    for symbol in ("rdata_2", "rdata_5", "rdata_8", "rresp_error", "bresp_listed"):
        ports[symbol] = f"metal_{symbol}"

    def net_of(name):
        if name in ports:
            return ports[name]
        if re.match(r"^_\d+_$", name):
            return f"metal{name}"
        fail(f"delta net {name} is neither a port nor an internal net")

    for gate in gates:
        gate["nets"] = {pin: net_of(net) for pin, net in gate["pins"].items()}

    # FIXED POINTS
    fixed = {}
    for symbol, entry in taps.items():
        net = entry["net"]
        if net in driver:
            fixed[net] = at(driver[net][0])
    fixed["metal_flag_n"] = flag["at"]
    fixed["metal_flag_next"] = flag["at"]
    fixed["metal_partial_end_far"] = flag["at"]
    fixed["metal_clear_n"] = clear["at"]
    fixed["metal_clear_next"] = clear["at"]
    fixed["metal_partial_end"] = mean([fixed[taps["count_zero_low"]["net"]], fixed[taps["count_zero_high"]["net"]]])
    fixed["metal_bresp_listed"] = mean([at(c) for c, _ in loads[taps["bresp_listed_old"]["net"]]])
    for symbol in ("rdata_2", "rdata_5", "rdata_8", "rresp_error"):
        fixed[f"metal_{symbol}"] = at(taps[f"{symbol}_old"]["cell"])

    # PLACES
    # Gates are placed from the edit points backwards: the gates that drive an edit point
    # take the spares nearest to it first, and each gate goes to the mean of the nets that
    # it joins, fixed ends weighing three times, before the next level is placed.
    outputs = {net: gate for gate in gates for pin, net in gate["nets"].items() if pin in OUTPUTS}
    depth = {}
    frontier = [g for g in gates if any(net in fixed for pin, net in g["nets"].items() if pin in OUTPUTS)]
    level = 0
    while frontier:
        following = []
        for gate in frontier:
            if gate["name"] in depth:
                continue
            depth[gate["name"]] = level
            for pin, net in gate["nets"].items():
                if pin not in OUTPUTS and net in outputs:
                    following.append(outputs[net])
        frontier = following
        level += 1
    for gate in gates:
        depth.setdefault(gate["name"], level)

    place = {gate["name"]: None for gate in gates}
    placed = set()

    def relax():
        for _ in range(40):
            net_points = collections.defaultdict(list)
            for gate in gates:
                if place[gate["name"]] is not None:
                    for net in gate["nets"].values():
                        net_points[net].append(place[gate["name"]])
            for gate in gates:
                if gate["name"] in placed:
                    continue
                points = []
                for net in gate["nets"].values():
                    if net in fixed:
                        points += [fixed[net]] * 3
                    else:
                        others = [p for p in net_points[net] if p is not place[gate["name"]]]
                        point = mean(others)
                        if point is not None:
                            points.append(point)
                point = mean(points)
                if point is not None:
                    place[gate["name"]] = point

    edits = []
    for current in range(max(depth.values()) + 1):
        relax()
        for gate in sorted((g for g in gates if depth[g["name"]] == current),
                           key=lambda g: (len(CHOICES[g["function"]]), g["name"])):
            if place[gate["name"]] is None:
                fail(f"{gate['name']} joins no placed net")
            best = None
            for kind, pin_map, ties, penalty in CHOICES[gate["function"]]:
                for spare in free:
                    if spares[spare]["type"] != kind:
                        continue
                    cost = distance(spares[spare]["at"], place[gate["name"]]) + penalty
                    if best is None or (cost, spare) < (best[0], best[1]):
                        best = (cost, spare, pin_map, ties)
            if best is None:
                fail(f"no free spare for {gate['name']} ({gate['function']})")
            _, spare, pin_map, ties = best
            free.discard(spare)
            connections = {}
            for pin, net in gate["nets"].items():
                connections[pin_map.get(pin, pin)] = net
            for pin, level_name in ties.items():
                connections[pin] = spares[spare][level_name]
            edits.append({"spare": spare, "function": gate["function"], "pins": connections})
            place[gate["name"]] = spares[spare]["at"]
            placed.add(gate["name"])
            report.append(f"gate {gate['function']:5s} {spare:24s} ({spares[spare]['at'][0]:6.1f}, "
                          f"{spares[spare]['at'][1]:6.1f}) " + " ".join(f"{k}={v}" for k, v in sorted(connections.items())))

    # SET TERM
    # The set term crosses from the estimator to the west strip. Spare buffers repeat it
    # at clusters along its way, no further apart than the span below.
    start = next(e for e in edits if e["pins"].get("Y") == "metal_partial_end")
    end = next(e for e in edits if "metal_partial_end_far" in e["pins"].values())
    point = spares[start["spare"]]["at"]
    goal = spares[end["spare"]]["at"]
    net = "metal_partial_end"
    hops = 0
    while distance(point, goal) > REPEATER_SPAN:
        ahead = [s for s in free if spares[s]["type"] == "buf"
                 and distance(spares[s]["at"], goal) < distance(point, goal) - 10
                 and distance(spares[s]["at"], point) <= REPEATER_SPAN]
        if not ahead:
            fail(f"no spare buffer within {REPEATER_SPAN} um ahead of ({point[0]:.1f}, {point[1]:.1f})")
        spare = min(ahead, key=lambda s: (distance(spares[s]["at"], goal), s))
        free.discard(spare)
        hops += 1
        output = f"metal_partial_end_{hops}"
        edits.append({"spare": spare, "function": "BUF", "pins": {"A": net, "Y": output}})
        report.append(f"gate BUF   {spare:24s} ({spares[spare]['at'][0]:6.1f}, {spares[spare]['at'][1]:6.1f}) "
                      f"A={net} Y={output} (set term repeater)")
        net = output
        point = spares[spare]["at"]
    # the last repeater drives the far end directly
    for edit in edits:
        for pin, value in edit["pins"].items():
            if value == "metal_partial_end_far":
                edit["pins"][pin] = net
    if hops == 0:
        for edit in edits:
            for pin, value in edit["pins"].items():
                if value == "metal_partial_end_far":
                    edit["pins"][pin] = "metal_partial_end"

    # EDIT POINTS
    moves = []
    old = taps["bresp_listed_old"]["net"]
    for cell, pin in loads[old]:
        moves.append({"cell": cell, "pin": pin, "from": old, "to": "metal_bresp_listed"})
    for symbol in ("rdata_2", "rdata_5", "rdata_8", "rresp_error"):
        entry = taps[f"{symbol}_old"]
        moves.append({"cell": entry["cell"], "pin": entry["pin"], "from": entry["net"], "to": f"metal_{symbol}"})
    # HOLD
    # A new register's clock comes from its cluster's buffer beside a leaf, after the clocks
    # of the registers around it, so its scan input passes two spare buffers, and the flag's
    # data from the phase of axi_clk one.
    def delay(net, flop, name):
        choices = [s for s in free if spares[s]["type"] == "buf"]
        if not choices:
            fail(f"no free spare buffer for {name}")
        spare = min(choices, key=lambda s: (distance(spares[s]["at"], flop["at"]), s))
        free.discard(spare)
        edits.append({"spare": spare, "function": "BUF", "pins": {"A": net, "Y": name}})
        report.append(f"gate BUF   {spare:24s} ({spares[spare]['at'][0]:6.1f}, {spares[spare]['at'][1]:6.1f}) "
                      f"A={net} Y={name} (hold delay)")
        return name

    for flop, data, output in ((flag, "metal_flag_next", "metal_flag_n"), (clear, "metal_clear_next", "metal_clear_n")):
        moves.append({"cell": flop["follower"]["cell"], "pin": "SI", "from": flop["scan_in"], "to": output})
        scan = delay(delay(flop["scan_in"], flop, f"{output}_scan_early"), flop, f"{output}_scan_in")
        flop["pins"] = {"D": data, "QN": output, "SI": scan, "SE": flop["scan_enable"]}

    # The flag's data has the set term's long wire on one side and the phase of axi_clk on
    # the other. Only the phase's side is delayed, at the gate that reads it.
    phase = taps["phase_n"]["net"]
    readers = [e for e in edits if phase in e["pins"].values() and "Y" in e["pins"]]
    if len(readers) != 1:
        fail(f"{len(readers)} gates read the phase of axi_clk")
    fresh = readers[0]["pins"]["Y"]
    delayed = delay(fresh, flag, "metal_fresh_delayed")
    for edit in edits:
        if edit is not readers[0] and edit["pins"].get("Y") != delayed:
            for pin, net in edit["pins"].items():
                if net == fresh and pin != "Y":
                    edit["pins"][pin] = delayed

    counts = collections.Counter(g["function"] for g in gates)
    used = collections.Counter(spares[e["spare"]]["type"] for e in edits)
    clusters = sorted({spares[e["spare"]]["cluster"] for e in edits} | {spares[f["spare"]]["cluster"] for f in flops})
    report.insert(0, "change by function: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
                  + f", and {hops} set-term repeaters")
    report.insert(1, "spares used by type: " + ", ".join(f"{k} {v}" for k, v in sorted(used.items())) + ", flop 2")
    report.insert(2, "clusters used: " + " ".join(str(c) for c in clusters))
    json.dump({"gates": edits, "flops": flops, "moves": moves}, open(arguments.out, "w"), indent=1)
    # the layout tool reads the same edits as Tcl dictionaries
    def tcl(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{tcl(k)} {tcl(v)}" for k, v in value.items()) + "}"
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(v) for v in value) + "}"
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text
    with open(arguments.out.rsplit(".", 1)[0] + ".tcl", "w") as tcl_file:
        tcl_file.write("set metal_edits " + tcl({"gates": edits, "flops": flops, "moves": moves}) + "\n")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:3]))


if __name__ == "__main__":
    main()
