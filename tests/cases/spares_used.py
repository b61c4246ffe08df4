#!/usr/bin/env python3
"""Write copies of a level's DEF with spares taken into use, as a change in the metal takes them, and bad ones."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402

CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
PLAIN = re.compile(r"[A-Za-z0-9_]+$")


def connection(owner, pin):
    """A pin as the DEF writes it, in which component names escape their brackets and ports don't."""
    if owner != "PIN":
        owner = re.sub(r"([\[\]])", r"\\\1", owner)
    return f"( {owner} {pin} )"


def write_edited(source, target, moves, new_nets):
    """Copy a DEF with pins moved to other nets (None leaves a pin open) and new nets added.

    A pin is (component, pin), or ("PIN", port) for a port of the level.
    """
    joins = {}
    for pin, net in moves.items():
        if net is not None and net not in new_nets:
            joins.setdefault(net, []).append(pin)
    section = None
    head = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            key = tokens[0] if tokens else ""
            if section is None and key == "NETS":
                section = key
                writer.write(f"NETS {int(tokens[1]) + len(new_nets)} ;\n")
                continue
            if section == "NETS" and tokens[:2] == ["END", "NETS"]:
                for net, members in new_nets.items():
                    connections = " ".join(connection(owner, pin) for owner, pin in members)
                    writer.write(f"    - {net} {connections} + USE SIGNAL ;\n")
                section = None
                writer.write(line)
                continue
            if section != "NETS":
                writer.write(line)
                continue

            # Connections are read up to the statement's first "+"
            first = key == "-" and len(tokens) > 1
            head = head or first
            if head:
                plus = line.find("+")
                part, rest = (line, "") if plus < 0 else (line[:plus], line[plus:])
                kept = CONNECTION.sub(lambda m: "" if tuple(map(check_spares.unescape, m.groups())) in moves
                                      else m.group(0), part)
                if kept != part:
                    indent = line[:len(line) - len(line.lstrip())]
                    line = indent + " ".join(kept.split()) + (" " + rest if rest else "\n")
                    if not line.strip():
                        continue
                head = plus < 0 and ";" not in line
            if first:
                added = "".join(" " + connection(owner, pin) for owner, pin in joins.get(check_spares.unescape(tokens[1]), []))
                if added:
                    start = line.index(tokens[1]) + len(tokens[1])
                    line = line[:start] + added + line[start:]
            writer.write(line)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a good, built DEF with spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", metavar="DEF", help="a flop and an inverter of one cluster taken into use as a toggle")
    parser.add_argument("--clock-moved", metavar="DEF", help="the used copy with the flop's clock on a data net")
    parser.add_argument("--untied", metavar="DEF", help="the used copy with an input of an unused spare left open")
    parser.add_argument("--stitched", metavar="DEF", help="a spare flop taken into the end of a scan chain")
    parser.add_argument("--chain", type=int, default=16, help="the chain that --stitched lengthens")
    parser.add_argument("--clock", default="clk", help="that chain's clock")
    args = parser.parse_args(argv)

    try:
        macros = check_spares.read_lefs(args.lef)
        level = check_spares.read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"spares_used: {error}")
        return 1
    spares = check_spares.Spares(level, macros)
    pin_net = check_spares.check_connections(spares)
    spares.used_allowed = True
    check_spares.find_used(spares, pin_net)
    if spares.failures or not spares.members:
        print(f"spares_used: {args.def_path} is not a good DEF: " + "; ".join(spares.failures or ["no spares"]))
        return 1
    complete = sorted(spares.complete())
    if len(complete) < 2:
        print(f"spares_used: {args.def_path} has fewer than two complete clusters")
        return 1

    def first_unused(cluster, kind):
        return min(name for name, (member, _, _) in spares.unused(cluster).items() if member == kind)

    # DESIGN NETS
    # The data net is the output of a design flop, and the scan enable net is that flop's own.
    for name, (master, *_) in sorted(level.components.items()):
        if name in spares.by_name or not master.startswith("SDF"):
            continue
        data, enable = pin_net.get((name, "QN")), pin_net.get((name, "SE"))
        if data and enable and PLAIN.match(data) and PLAIN.match(enable):
            break
    else:
        print(f"spares_used: no design flop of {args.def_path} has plain net names on QN and SE")
        return 1

    # USED AND ITS BAD COPIES
    # The first complete cluster gives a flop and an inverter, which toggle and shift from
    # the data net. The next cluster gives the gate whose input is left open.
    flop = first_unused(complete[0], "flop")
    inverter = first_unused(complete[0], "inv")
    gate = first_unused(complete[1], "nand2")
    toggle_q, toggle_d = "spare_case_toggle_q", "spare_case_toggle_d"
    moves = {(flop, "D"): toggle_d, (flop, "SI"): data, (flop, "SE"): enable, (flop, "QN"): toggle_q,
             (inverter, "A"): toggle_q, (inverter, "Y"): toggle_d}
    new_nets = {toggle_q: [(flop, "QN"), (inverter, "A")], toggle_d: [(inverter, "Y"), (flop, "D")]}
    if args.used:
        write_edited(args.def_path, args.used, moves, new_nets)
        print(f"used: {flop} toggles through {inverter}, shifts from {data} on {enable}, written to {args.used}")
    if args.clock_moved:
        write_edited(args.def_path, args.clock_moved, {**moves, (flop, "CLK"): data}, new_nets)
        print(f"clock moved: {flop} also clocked from {data}, written to {args.clock_moved}")
    if args.untied:
        write_edited(args.def_path, args.untied, {**moves, (gate, "A"): None}, new_nets)
        print(f"untied: {gate}/A of cluster {spares.by_name[gate][0]} also left open, written to {args.untied}")

    # STITCHED
    # The chain's last link now ends at the scan input of the spare flop nearest the cell
    # that drives the scan output, and the spare drives the scan output.
    if args.stitched:
        port = f"scan_out[{args.chain}]"
        last = pin_net.get((None, port))
        sources = check_spares.drivers(spares, last) if last else []
        if len(sources) != 1 or sources[0][0] is None:
            print(f"spares_used: {port} of {args.def_path} is not driven by one cell")
            return 1
        _, x, y, _ = level.components[sources[0][0]]
        candidates = [(abs(fx - x) + abs(fy - y), name) for cluster in complete if spares.clocks[cluster] == args.clock
                      for name, (kind, fx, fy) in spares.unused(cluster).items() if kind == "flop"]
        if not candidates:
            print(f"spares_used: no unused {args.clock} spare flop in a complete cluster")
            return 1
        _, spare = min(candidates)
        scan_out = "spare_case_scan_out"
        write_edited(args.def_path, args.stitched,
                     {(spare, "SI"): last, (spare, "SE"): enable, (spare, "QN"): scan_out, ("PIN", port): scan_out},
                     {scan_out: [(spare, "QN"), ("PIN", port)]})
        print(f"stitched: {spare} ends chain {args.chain} after {sources[0][0]}, written to {args.stitched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
