#!/usr/bin/env python3
"""Check that every SRAM clock pin of a netlist is driven through a clock gate of its own."""

import argparse
import re
import sys

OUTPUTS = {"BUF": "Y", "INV": "Y", "CKINV": "Y", "ICG": "GCLK"}
INPUTS = {"BUF": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}


def kind(cell):
    for prefix in ("CKINV", "BUF", "INV", "ICG"):
        if cell.startswith(prefix):
            return prefix
    return None


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    body = text.split("endmodule")[0]
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(word.strip(",") for word in words[1:] if not word.startswith("["))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or words[0] in ("module", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.strip()] = (cell, connections)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", required=True, help="SRAM master name")
    parser.add_argument("--count", type=int, required=True, help="SRAMs expected in the netlist")
    parser.add_argument("--clock", default="clk", help="clock port")
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        cell_kind = kind(cell)
        for pin, net in pins.items():
            if cell_kind and pin == OUTPUTS[cell_kind]:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    srams = [name for name, (cell, _) in instances.items() if cell in args.macro]
    failed = False
    if len(srams) != args.count:
        print(f"FAIL sram_clocks:count {len(srams)} SRAMs in {args.netlist}, expected {args.count}")
        failed = True
    gates_seen = {}
    for sram in sorted(srams):
        net = instances[sram][1].get("clk")
        gate = None
        path = []
        for _ in range(64):
            if net is None or net in ports or net not in drivers:
                break
            driver = drivers[net]
            cell = instances[driver][0]
            path.append(cell)
            if kind(cell) == "ICG" and gate is None:
                gate = driver
            net = instances[driver][1].get(INPUTS[kind(cell)])
        if net != args.clock:
            print(f"FAIL sram_clocks:{sram} clock pin does not trace to port {args.clock} ({' < '.join(path)})")
            failed = True
            continue
        if gate is None:
            print(f"FAIL sram_clocks:{sram} clock pin is not driven through a clock gate ({' < '.join(path) or 'port'})")
            failed = True
            continue
        # Every sink behind the gate, through buffers, must be this SRAM's clock pin.
        sinks = []
        frontier = [instances[gate][1].get("GCLK")]
        while frontier:
            current = frontier.pop()
            for load, pin in loads.get(current, []):
                load_kind = kind(instances[load][0])
                if load_kind in ("BUF", "INV", "CKINV") and pin == "A":
                    frontier.append(instances[load][1].get("Y"))
                else:
                    sinks.append(f"{load}/{pin}")
        if sinks != [f"{sram}/clk"]:
            print(f"FAIL sram_clocks:{sram} gate {gate} also drives {', '.join(sorted(set(sinks) - {sram + '/clk'}))}")
            failed = True
            continue
        if gate in gates_seen:
            print(f"FAIL sram_clocks:{sram} shares gate {gate} with {gates_seen[gate]}")
            failed = True
            continue
        gates_seen[gate] = sram
        print(f"pass sram_clocks:{sram} through {gate} ({' < '.join(path)})")
    print("SRAM CLOCKS FAIL" if failed else f"SRAM CLOCKS PASS: {len(srams)} SRAMs, each through its own gate")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
