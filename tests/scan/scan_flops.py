#!/usr/bin/env python3
"""Count the scan flops of a netlist that must lie on a chain, leaving out the spare flops not in use."""
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDF\w+_ASAP7_75t_[A-Z]+$")
TIE = re.compile(r"TIE(LO|HI)\w*_ASAP7_75t_[A-Z]+$")
SPARE = re.compile(r"spare_\d+_")
CONSTANT = re.compile(r"\d*'[bB][01]$")
IDENTIFIER = r"(?:\\\S+|[^\s(),;]+)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER})?\s*\)")


def read_instances(path):
    """Master and pin connections of every cell instance, from the netlist's statements."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = {}
    for statement in re.split(r"(?<!\\);", text):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        found = INSTANCE.match(statement)
        if found:
            pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(found[3])}
            instances[found[2].strip().lstrip("\\")] = (found[1], pins)
    return instances


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args(argv)

    try:
        instances = read_instances(args.netlist)
    except OSError as error:
        print(f"SCAN FAIL: {error}", file=sys.stderr)
        return 1
    tied = {pins[pin] for master, pins in instances.values() if TIE.match(master) for pin in ("H", "L") if pins.get(pin)}
    flops = {name: pins for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    if not flops:
        print(f"SCAN FAIL: {args.netlist} has no scan flops", file=sys.stderr)
        return 1

    # A spare flop stays out of the chains only while its scan enable is held by a tie cell.
    # One that a change in the metal took into use has it on the scan enable, so it counts.
    spares = [name for name in flops if SPARE.match(name)]
    idle = [name for name in spares if flops[name].get("SE") in tied or CONSTANT.match(flops[name].get("SE", ""))]
    used = sorted(set(spares) - set(idle))
    print(len(flops) - len(idle))
    print(f"{Path(args.netlist).name}: {len(flops)} scan flops, {len(idle)} spare flops with a tied scan enable left out"
          f" of the chains' count, {len(used)} spare flops in use counted" + (f" ({', '.join(used)})" if used else ""),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
