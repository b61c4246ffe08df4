#!/usr/bin/env python3
"""Set each input pin's early capacitance in a timing view to its effective load.

The view's Liberty pin holds the routed net's whole capacitance, so the level above times
the driver against a lumped load that the wire's resistance in part shields on the routed
net. For each input in the drives file (the early delay of the constraints' driving cell on
the routed net, without derate), the lumped capacitance that gives the driving cell the same
delay in its own tables replaces the lower bound of the pin's rise and fall capacitance
ranges, where it is lower. The upper bounds, which late timing reads, stay the whole net.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

EDGES = ("rise", "fall")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Offset after the brace that closes the group whose opening brace follows start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit(f"VIEW CAPACITANCE FAIL: unbalanced group at offset {start}")


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\\"]+", text) if value]


# DRIVING CELL TABLES

class Arc:
    """The delay tables of a driving cell's arc, and its sense."""

    def __init__(self, text, sense):
        self.sense = sense
        self.tables = {}
        for edge in EDGES:
            match = re.search(r"cell_" + edge + r"\s*\(([^)]*)\)\s*\{", text)
            if not match:
                raise SystemExit(f"VIEW CAPACITANCE FAIL: no cell_{edge} table")
            body = text[match.end():group_end(text, match.start()) - 1]
            first = re.search(r"index_1\s*\(([^)]*)\)", body)
            second = re.search(r"index_2\s*\(([^)]*)\)", body)
            values = re.search(r"values\s*\(([^)]*)\)", body)
            if not (first and second and values):
                raise SystemExit(f"VIEW CAPACITANCE FAIL: cell_{edge} table without its own indices")
            template = match.group(1).strip()
            variables = self.variables(template)
            slews, loads, flat = numbers(first.group(1)), numbers(second.group(1)), numbers(values.group(1))
            if variables != ("input_net_transition", "total_output_net_capacitance"):
                raise SystemExit(f"VIEW CAPACITANCE FAIL: table {template} indexed by {variables}")
            if len(flat) != len(slews) * len(loads):
                raise SystemExit(f"VIEW CAPACITANCE FAIL: cell_{edge} table of {len(flat)} values")
            rows = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
            self.tables[edge] = (slews, loads, rows)

    variables_of = {}

    @classmethod
    def variables(cls, template):
        return cls.variables_of[template]

    def delay(self, edge, slew, load):
        """Bilinear lookup, extrapolated from the outer two points as the timer does."""
        slews, loads, rows = self.tables[edge]

        def place(axis, point):
            lower = 0
            while lower < len(axis) - 2 and point > axis[lower + 1]:
                lower += 1
            return lower, (point - axis[lower]) / (axis[lower + 1] - axis[lower])

        row, across = place(slews, slew)
        column, down = place(loads, load)
        return ((1 - across) * (1 - down) * rows[row][column] + across * (1 - down) * rows[row + 1][column]
                + (1 - across) * down * rows[row][column + 1] + across * down * rows[row + 1][column + 1])


def driving_arc(libraries, cell_name, pin_name, from_pin):
    for path in libraries:
        text = read_text(path)
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell_name) + r"\"?\s*\)\s*\{", text)
        if not match:
            continue
        for template in re.finditer(r"lu_table_template\s*\(\s*([^)\s]+)\s*\)\s*\{([^}]*)\}", text):
            found = re.findall(r"variable_[12]\s*:\s*(\w+)", template.group(2))
            Arc.variables_of[template.group(1)] = tuple(found)
        cell = text[match.start():group_end(text, match.start())]
        pin = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin_name) + r"\"?\s*\)\s*\{", cell)
        if not pin:
            raise SystemExit(f"VIEW CAPACITANCE FAIL: {cell_name} has no pin {pin_name}")
        body = cell[pin.start():group_end(cell, pin.start())]
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = body[timing.start():group_end(body, timing.start())]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", arc).group(1)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", arc)
            if from_pin in ("", related):
                arcs.append((related, arc, sense.group(1) if sense else ""))
        if len(arcs) != 1:
            raise SystemExit(f"VIEW CAPACITANCE FAIL: {cell_name}/{pin_name} has {len(arcs)} arcs from '{from_pin}'")
        related, arc, sense = arcs[0]
        if sense not in ("positive_unate", "negative_unate"):
            raise SystemExit(f"VIEW CAPACITANCE FAIL: {cell_name} arc from {related} is {sense or 'of no sense'}")
        return Arc(arc, sense)
    raise SystemExit(f"VIEW CAPACITANCE FAIL: no library holds {cell_name}")


def effective_load(arc, edge, slew, delay, whole):
    """The lumped load at which the driving cell's delay, less its delay unloaded, is delay."""
    unloaded = arc.delay(edge, slew, 0.0)
    if arc.delay(edge, slew, whole) - unloaded <= delay:
        return whole
    low, high = 0.0, whole
    for _ in range(60):
        middle = (low + high) / 2
        if arc.delay(edge, slew, middle) - unloaded < delay:
            low = middle
        else:
            high = middle
    return (low + high) / 2


# VIEWS

RANGE = r"(\b{edge}_capacitance_range\s*\(\s*)([-\d.eE+]+)(\s*,\s*)([-\d.eE+]+)(\s*\))"


def pin_span(text, name):
    match = re.search(r"\bpin\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        raise SystemExit(f"VIEW CAPACITANCE FAIL: the view has no pin {name}")
    return match.start(), group_end(text, match.start())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drives", required=True, help="the writer's early drive delays of the inputs")
    parser.add_argument("--libraries", required=True, nargs="+", help="the cell libraries of the corner")
    parser.add_argument("views", nargs="+", help="the view and its unscaled model, edited in place")
    args = parser.parse_args()

    rows = [line.split("\t") for line in Path(args.drives).read_text().splitlines()]
    header, rows = rows[0], rows[1:]
    if header != ["port", "lib_cell", "pin", "from_pin", "input_transition_rise", "input_transition_fall",
                  "drive_rise", "drive_fall"]:
        raise SystemExit(f"VIEW CAPACITANCE FAIL: unexpected header in {args.drives}")
    arcs = {}
    texts = {view: Path(view).read_text() for view in args.views}
    changed = 0
    for row in rows:
        if len(row) != len(header):
            raise SystemExit(f"VIEW CAPACITANCE FAIL: unreadable line {row}")
        port, cell, pin, from_pin, slew_rise, slew_fall, drive_rise, drive_fall = row
        key = (cell, pin, from_pin)
        if key not in arcs:
            arcs[key] = driving_arc(args.libraries, cell, pin, from_pin)
        arc = arcs[key]
        slews = {"rise": float(slew_rise), "fall": float(slew_fall)}
        drives = {"rise": float(drive_rise), "fall": float(drive_fall)}
        figures = []
        for view in args.views:
            text = texts[view]
            start, end = pin_span(text, port)
            body = text[start:end]
            for edge in EDGES:
                found = re.search(RANGE.format(edge=edge), body)
                if not found:
                    raise SystemExit(f"VIEW CAPACITANCE FAIL: pin {port} of {view} has no {edge} capacitance range")
                lower, upper = float(found.group(2)), float(found.group(4))
                # the driving cell's input moves the other way through an inverting arc
                slew = slews[edge] if arc.sense == "positive_unate" else slews["fall" if edge == "rise" else "rise"]
                load = min(lower, effective_load(arc, edge, slew, drives[edge], upper))
                body = body[:found.start(2)] + f"{load:.6f}" + body[found.end(2):]
                if view == args.views[0]:
                    figures.append(f"{edge} {upper:.3f} -> {load:.3f} fF (drive {drives[edge]:.2f} ps)")
                    changed += load < lower
            texts[view] = text[:start] + body + text[end:]
        print(f"{port}: " + ", ".join(figures))
    for view, text in texts.items():
        Path(view).write_text(text)
    print(f"view capacitance: {len(rows)} inputs, {changed} early bounds lowered, in {len(args.views)} files")


if __name__ == "__main__":
    sys.exit(main())
