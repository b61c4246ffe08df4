"""Find the nets of release 1.3's routed top that the metal change reads or rewires.

Registers are found by name. Decode and count nets are found by their logic function,
simulated over the registers that feed them, so the change does not depend on the names
that synthesis gave its gates. Every search must find exactly what it looks for.
"""
import argparse
import collections
import gzip
import json
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "TIE", "fakeram", "fde_lane", "DHL", "DLL")
BUFFERS = ("BUF", "HB")


def fail(message):
    print(f"TAPS FAIL: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin.group(2).replace("*", "&").replace("+", "|").replace("!", "~")
                expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, pin.group(2), "eval")
    return functions


class Design:
    def __init__(self, netlist, liberty):
        self.cells, self.driver, self.loads = read_netlist(netlist)
        self.functions = read_functions(liberty)

    def register(self, name):
        found = [cell for cell in self.cells if cell.split("$")[0] == name]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} cells")
        return found[0]

    def output(self, name):
        return self.cells[self.register(name)][1]["QN"]

    def simulate(self, sources, width, seed):
        """Values of every combinational net for the given source values; other sources random."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = {}

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top in sources:
                    values[top] = sources[top]
                    stack.pop()
                    continue
                source = self.driver.get(top)
                if source is None:
                    values[top] = generator.getrandbits(width)
                    stack.pop()
                    continue
                name, pin = source
                cell, pins = self.cells[name]
                if cell.startswith("TIEHI"):
                    values[top] = mask
                elif cell.startswith("TIELO"):
                    values[top] = 0
                elif cell.startswith(SEQUENTIAL) or pin not in self.functions.get(cell, {}):
                    values[top] = generator.getrandbits(width)
                else:
                    inputs = {k: n for k, n in pins.items() if k not in OUTPUTS}
                    missing = [n for n in inputs.values() if n not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    v = {k: values[n] for k, n in inputs.items()}
                    values[top] = eval(self.functions[cell][pin], {}, {"v": v}) & mask
                stack.pop()
            return values[net]

        return value

    def follows(self, net, root):
        """Whether net is driven from root through single-input cells alone."""
        for _ in range(8):
            if net == root:
                return True
            source = self.driver.get(net)
            if source is None:
                return False
            inputs = [n for k, n in self.cells[source[0]][1].items() if k not in OUTPUTS]
            if len(inputs) != 1:
                return False
            net = inputs[0]
        return False

    def matching(self, sources, width, targets):
        """Nets whose value equals a target, or its complement, for every pattern."""
        mask = (1 << width) - 1
        first = self.simulate(sources, width, 1)
        second = self.simulate(sources, width, 2)
        found = collections.defaultdict(list)
        for net in self.driver:
            value = first(net)
            if value != second(net):
                continue
            for key, target in targets.items():
                if value == target:
                    found[key].append((net, False))
                elif value == mask ^ target:
                    found[key].append((net, True))
        return found

    def root(self, candidates, key):
        """A net of the target's own polarity that no buffer drives, and the other nets found."""
        roots = [(net, inverted) for net, inverted in candidates
                 if not inverted and not self.cells[self.driver[net][0]][0].startswith(BUFFERS)]
        if not roots:
            fail(f"{key}: no net found")
        roots.sort(key=lambda item: (len(self.loads.get(item[0], [])), item[0]))
        return roots[0], [net for net, _ in candidates if (net, False) != roots[0] and (net, True) != roots[0]]


def pack(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


# ADDRESS DECODES
# Exhaustive over the 14 bits of one channel's address register.
def address_nets(design, channel, targets):
    width = 1 << 14
    mask = (1 << width) - 1
    sources = {}
    for bit in range(14):
        sources[design.output(f"u_axi_regs.{channel}_addr[{bit}]")] = mask ^ pack((a >> bit) & 1 for a in range(width))
    tables = {key: pack(rule(a) for a in range(width)) for key, rule in targets.items()}
    return design.matching(sources, width, tables)


def listed(address, last):
    return address & 3 == 0 and address >> 12 == 0 and (address >> 2) & 0x3FF <= last


# BLOCK COUNT
# The estimator's figure count, over random accumulator states, beat counts and marks.
def count_nets(design):
    width = 16384
    generator = random.Random(7)
    acc = [generator.choice([generator.randrange(2048), generator.randrange(1016, 1025), 0, 1024,
                             generator.randrange(8), generator.randrange(2040, 2048)]) for _ in range(width)]
    beats = [generator.randrange(8) for _ in range(width)]
    end = [generator.randrange(2) for _ in range(width)]
    first = [generator.randrange(2) for _ in range(width)]
    mask = (1 << width) - 1
    sources = {}
    for bit in range(11):
        sources[design.output(f"u_nvar_est.acc_count[{bit}]")] = mask ^ pack((a >> bit) & 1 for a in acc)
    for bit in range(3):
        sources[design.output(f"u_nvar_est.beat_count[{bit}]")] = mask ^ pack((b >> bit) & 1 for b in beats)
    sources[design.output("u_nvar_est.end_pipe[8]")] = mask ^ pack(end)
    sources[design.output("u_nvar_est.first_pipe[8]")] = mask ^ pack(first)
    complete = [e and not f for e, f in zip(end, first)]
    count = [((a + b) & 2047) if c else a for a, b, c in zip(acc, beats, complete)]
    targets = {"end_open": pack(not c for c in complete)}
    for low in range(10):
        for high in range(low, 10):
            bits = ((1 << (high - low + 1)) - 1) << low
            targets[f"count_zero_{high}_{low}"] = pack(c & bits == 0 for c in count)
    return design.matching(sources, width, targets)


def data_input(design, register):
    """The input of a read data register's next-state gate that carries the new value."""
    name = design.register(register)
    gate, _ = design.driver[design.cells[name][1]["D"]]
    cell, pins = design.cells[gate]
    own = design.cells[name][1]["QN"]
    candidates = []
    for pin, net in pins.items():
        if pin in OUTPUTS:
            continue
        shared = any(other != gate for other, _ in design.loads[net])
        trace = net
        for _ in range(4):
            source = design.driver.get(trace)
            if source is None or trace == own:
                break
            inputs = [n for k, n in design.cells[source[0]][1].items() if k not in OUTPUTS]
            if len(inputs) != 1:
                break
            trace = inputs[0]
        if not shared and trace != own:
            candidates.append((pin, net))
    if len(candidates) != 1:
        fail(f"{register}: {len(candidates)} candidate data inputs on {gate} ({cell})")
    return {"net": candidates[0][1], "cell": gate, "pin": candidates[0][0]}


def held_nets(path):
    """Nets with wiring on M5 or above, which a metal change on M2 to M4 must leave alone."""
    text = open(path).read()
    body = text[text.find("\nNETS "):text.find("\nEND NETS")]
    held = set()
    for entry in re.split(r"\n\s*- ", body)[1:]:
        if re.search(r"(ROUTED|NEW) M[5-9] ", entry) or re.search(r"VIA(45|56|67|78|89)", entry):
            held.add(entry.split()[0].replace("\\", ""))
    return held


def copies(design, net, inverted=False, depth=0):
    """A net and the nets that buffers and inverters drive from it, with their polarity."""
    yield net, inverted
    if depth < 3:
        for cell, _ in design.loads.get(net, []):
            name, pins = design.cells[cell]
            if name.startswith(("BUF", "INV", "HB")) and "Y" in pins:
                yield from copies(design, pins["Y"], inverted ^ name.startswith("INV"), depth + 1)


def free_copy(design, held, net, symbol):
    """A copy of net that the change can join: unheld, of its own polarity where one is."""
    found = [(inverted, len(design.loads.get(other, [])), other) for other, inverted in copies(design, net)
             if other not in held]
    if not found:
        fail(f"{symbol}: every copy of {net} is wired above M4")
    inverted, _, other = min(found)
    return {"net": other, "inverted": inverted}


def cube(table, width):
    """The literals of a cube table as {bit: value}, or None."""
    ones = [a for a in range(1 << width) if (table >> a) & 1]
    if not ones:
        return None
    fixed = {}
    for bit in range(width):
        values = {(a >> bit) & 1 for a in ones}
        if len(values) == 1:
            fixed[bit] = values.pop()
    return fixed if len(ones) == 1 << (width - len(fixed)) else None


def zero_parts(design, held, channel, count=2):
    """Unheld nets that test the most of address bits [13:6] and [1:0] for zero, greedily."""
    width = 1 << 14
    mask = (1 << width) - 1
    sources = {}
    for bit in range(14):
        sources[design.output(f"u_axi_regs.{channel}_addr[{bit}]")] = mask ^ pack((a >> bit) & 1 for a in range(width))
    first = design.simulate(sources, width, 1)
    second = design.simulate(sources, width, 2)
    candidates = []
    for net in design.driver:
        if net in held:
            continue
        value = first(net)
        if value != second(net) or value in (0, mask):
            continue
        for inverted, table in ((False, value), (True, mask ^ value)):
            if table.bit_count() > width // 2:
                continue
            literals = cube(table, 14)
            if not literals or any(v != 0 or not (0x3FC3 >> b) & 1 for b, v in literals.items()):
                continue
            candidates.append((net, inverted, sum(1 << b for b in literals)))
    parts = []
    covered = 0
    for _ in range(count):
        best = max(((bin(bits & ~covered).count("1"), not inverted, net, inverted, bits)
                    for net, inverted, bits in candidates), default=None)
        if best is None or best[0] < 2:
            break
        parts.append({"net": best[2], "inverted": best[3], "part": best[4]})
        covered |= best[4]
    return parts


def reaches(design, net, target, depth=4):
    """Whether net reaches the pin net target through at most depth cells."""
    frontier = {net}
    for _ in range(depth):
        if target in frontier:
            return True
        frontier = {pins[k] for n in frontier for cell, _ in design.loads.get(n, [])
                    for k, pins in [(None, design.cells[cell][1])] for k in pins if k in OUTPUTS}
    return target in frontier


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrapper", required=True, help="Verilog of the change with these taps")
    arguments = parser.parse_args()
    design = Design(arguments.netlist, arguments.liberty)
    held = held_nets(arguments.def_file)
    taps = {}

    def register_tap(symbol, register):
        taps[symbol] = free_copy(design, held, design.output(register), symbol)

    def unheld(symbol, entry):
        if entry["net"] in held:
            fail(f"{symbol}: {entry['net']} is wired above M4")
        taps[symbol] = entry

    # REGISTER OUTPUTS
    for bit in range(14):
        register_tap(f"ar_addr_n[{bit}]", f"u_axi_regs.ar_addr[{bit}]")
        register_tap(f"aw_addr_n[{bit}]", f"u_axi_regs.aw_addr[{bit}]")
    register_tap("wdata_5_n", "u_axi_regs.w_data[5]")
    register_tap("phase_n", "u_axi_regs.axi_phase")
    register_tap("phase_seen_n", "u_bin_dist.phase_seen")
    register_tap("in_reset", "u_core_reset_leaves.reset_n_out[0]")
    for bit in range(2):
        register_tap(f"read_state_n[{bit}]", f"u_axi_regs.read_state[{bit}]")
    register_tap("ar_held_n", "u_axi_regs.ar_held")
    register_tap("regs_reset", "u_axi_reset_leaves.reset_n_out[0]")
    register_tap("port_reset", "u_axi_reset_port.reset_n_out[1]")

    # ADDRESS DECODES
    parts = {}
    for channel in ("ar", "aw"):
        parts[channel] = 0
        found = zero_parts(design, held, channel)
        for index in range(2):
            if index < len(found):
                parts[channel] |= found[index].pop("part")
                taps[f"{channel}_zero_part[{index}]"] = found[index]
            else:
                taps[f"{channel}_zero_part[{index}]"] = {"net": None}

    # READ RESPONSE
    # The read data and response registers take the change at their D pins, so that their
    # next states stay exactly release 1.3's outside a register read of the new addresses.
    for symbol, register_name in (("rdata_2_old", "u_axi_regs.s_axi_rdata[2]"), ("rdata_5_old", "u_axi_regs.s_axi_rdata[5]"),
                                  ("rdata_8_old", "u_axi_regs.s_axi_rdata[8]"), ("rresp_error_old", "u_axi_regs.s_axi_rresp[1]")):
        cell = design.register(register_name)
        unheld(symbol, {"net": design.cells[cell][1]["D"], "cell": cell, "pin": "D", "edit": "pin"})

    # WRITE RESPONSE
    # The write response reads the listed-address decode in one product term of an AND-OR
    # gate. With REVISION listed, that gate's output also rises for the same term with the
    # new address, so the edit is an OR on its output.
    found = address_nets(design, "aw", {"listed": lambda a: listed(a, 8)})
    (decode, _), _ = design.root(found["listed"], "aw_listed")
    bresp_d = design.cells[design.register("u_axi_regs.s_axi_bresp[1]")][1]["D"]
    gates = [(cell, pin) for cell, pin in design.loads[decode]
             if design.cells[cell][0].startswith("AO") and reaches(design, design.cells[cell][1]["Y"], bresp_d)]
    if len(gates) != 1:
        fail(f"aw_listed: {len(gates)} AND-OR gates of the write response read {decode}")
    gate, pin = gates[0]
    partners = [net for other, net in design.cells[gate][1].items()
                if other not in OUTPUTS and other != pin and other[0] == pin[0]]
    if len(partners) != 1:
        fail(f"aw_listed: {gate} has {len(partners)} partners of {pin}")
    unheld("bresp_listed_old", {"net": design.cells[gate][1]["Y"], "edit": "loads", "cell": gate})
    unheld("bresp_accepted", {"net": partners[0]})

    # STATUS WRITE
    enables = None
    for bit in range(5):
        gate, _ = design.driver[design.cells[design.register(f"u_axi_regs.status_clear[{bit}]")][1]["D"]]
        inputs = {n for k, n in design.cells[gate][1].items() if k not in OUTPUTS}
        enables = inputs if enables is None else enables & inputs
    if not enables or len(enables) != 1:
        fail(f"status_write: the clear bits' gates share {sorted(enables or [])}")
    unheld("status_write", {"net": enables.pop()})

    # BLOCK END
    found = count_nets(design)
    (net, _), _ = design.root([c for c in found["end_open"] if c[0] not in held], "end_open")
    taps["end_open"] = {"net": net}
    cover = None
    for split in range(0, 9):
        low = [c for c in found.get(f"count_zero_{split}_0", []) if c[0] not in held]
        high = [c for c in found.get(f"count_zero_9_{split + 1}", []) if c[0] not in held]
        if low and high:
            cover = (split, low, high)
    if cover is None:
        fail("count_zero: no pair of unheld nets tests count[9:0] for zero")
    split, low, high = cover
    (net, _), _ = design.root(low, "count_zero_low")
    taps["count_zero_low"] = {"net": net, "bits": f"{split}:0"}
    (net, _), _ = design.root(high, "count_zero_high")
    taps["count_zero_high"] = {"net": net, "bits": f"9:{split + 1}"}

    json.dump(taps, open(arguments.out, "w"), indent=1, sort_keys=True)

    # THE CHANGE ON THESE TAPS
    # A tap that carries the complement of its symbol is inverted here, and synthesis folds
    # the inversion into the gates.
    def port(symbol):
        return re.sub(r"\W", "_", symbol).strip("_")

    def signal(symbol):
        entry = taps.get(symbol)
        if entry is None or entry["net"] is None:
            return "1'b1"
        return ("!" if entry.get("inverted") else "") + port(symbol)

    inputs = [s for s in taps if taps[s]["net"] is not None]
    lines = ["// The change on the nets of the routed top that it reads, as found in it.",
             "module metal_change (" + ", ".join(port(s) for s in inputs) + ", rdata_2, rdata_5, rdata_8, rresp_error,",
             "    bresp_listed, clear_next, clear_n, flag_n, partial_end_far, flag_next, partial_end);"]
    for symbol in inputs:
        lines.append(f"  input logic {port(symbol)};")
    lines += ["  input logic clear_n;", "  input logic flag_n;", "  input logic partial_end_far;"]
    for name in ("rdata_2", "rdata_5", "rdata_8", "rresp_error", "bresp_listed", "clear_next", "flag_next", "partial_end"):
        lines.append(f"  output logic {name};")
    connections = []
    for channel in ("ar", "aw"):
        bits = ", ".join(signal(f"{channel}_addr_n[{bit}]") if not (parts[channel] >> bit) & 1 else "1'b1"
                         for bit in range(13, -1, -1))
        connections.append(f".{channel}_addr_n({{{bits}}})")
        connections.append(f".{channel}_zero_part({{{signal(channel + '_zero_part[1]')}, {signal(channel + '_zero_part[0]')}}})")
    connections.append(f".read_state_n({{{signal('read_state_n[1]')}, {signal('read_state_n[0]')}}})")
    for symbol in ("ar_held_n", "regs_reset", "port_reset", "rdata_2_old", "rdata_5_old", "rdata_8_old", "rresp_error_old", "bresp_listed_old", "bresp_accepted",
                   "status_write", "wdata_5_n", "phase_n", "phase_seen_n", "in_reset", "end_open",
                   "count_zero_low", "count_zero_high"):
        connections.append(f".{symbol}({signal(symbol)})")
    for name in ("clear_n", "flag_n", "partial_end_far", "rdata_2", "rdata_5", "rdata_8", "rresp_error", "bresp_listed",
                 "clear_next", "flag_next", "partial_end"):
        connections.append(f".{name}({name})")
    lines.append(f"  metal_delta #(.AR_PART(14'h{parts['ar']:04x}), .AW_PART(14'h{parts['aw']:04x})) u_delta (")
    lines.append("    " + ",\n    ".join(connections))
    lines += ["  );", "endmodule"]
    open(arguments.wrapper, "w").write("\n".join(lines) + "\n")

    for symbol in sorted(taps):
        entry = taps[symbol]
        detail = " inverted" if entry.get("inverted") else ""
        print(f"tap {symbol}: {entry['net']}{detail}" + (f" (edit {entry['edit']})" if "edit" in entry else ""))
    print(f"address bits tested by the zero parts: ar {parts['ar']:04x}, aw {parts['aw']:04x}")


if __name__ == "__main__":
    main()
