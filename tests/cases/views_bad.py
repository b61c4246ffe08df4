#!/usr/bin/env python3
"""Write a bad copy of a timing view for the view check's failing cases.

faster: the late table of the edge that sets the worst setup slack of a port, read from
the check's own single-instance session, is made 20 ps faster (for an input, its setup
constraint 20 ps smaller).
no-setup: the setup arcs of the input with the worst setup slack are removed.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import liberty  # noqa: E402

STEP = 20.0
UNCONSTRAINED = 1e6


def worst_port(session, direction):
    """(port, edge, slack) with the worst setup slack among the ports of the direction."""
    worst = None
    for line in Path(session).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "port" or fields[2] != direction or fields[1] in ("clk", "scan_en"):
            continue
        for edge, slack in (("rise", float(fields[3])), ("fall", float(fields[4]))):
            if slack < UNCONSTRAINED and (worst is None or slack < worst[2]):
                worst = (fields[1], edge, slack)
    if worst is None:
        raise SystemExit(f"no constrained {direction} in {session}")
    return worst


def faster(values_text):
    """Each row of a values attribute, every entry STEP ps smaller."""
    rows = re.findall(r'"([^"]*)"', values_text)
    return '", "'.join(",".join(f"{value - STEP:.2f}" for value in liberty.numbers(row)) for row in rows)


def edit_group(text, group, kinds):
    """The group's text with the values of its child tables of the kinds made faster."""
    body = text[group.start:group.end]
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        return f'{match.group(1)}values("{faster(match.group(2))}");'

    pattern = r'(\b(?:' + "|".join(kinds) + r')\s*\([^)]*\)\s*\{\s*)values\(((?:"[^"]*"\s*,?\s*\\?\s*)+)\)\s*;'
    body = re.sub(pattern, replace, body, flags=re.S)
    if not count:
        raise SystemExit(f"no {' or '.join(kinds)} table in the group at offset {group.start}")
    return text[:group.start] + body + text[group.end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=["faster", "no-setup"])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--session", required=True, help="the check's single-instance session of the good view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    library = liberty.parse(text)
    cell = liberty.cells(library)[0]
    pins, _ = liberty.pins(cell, library)
    if args.case == "faster":
        port, edge, slack = worst_port(args.session, "output")
        late = [timing for timing in pins[port].children("timing")
                if timing.attribute("timing_type") == "rising_edge" and timing.attribute("sdf_cond") is None]
        if len(late) != 1:
            raise SystemExit(f"{port} has {len(late)} late clock arcs")
        text = edit_group(text, late[0], [f"cell_{edge}"])
        print(f"{port}: the late {edge} table is {STEP:.0f} ps faster (setup slack {slack:.1f} ps on that edge)")
    else:
        port, edge, slack = worst_port(args.session, "input")
        setups = [timing for timing in pins[port].children("timing") if timing.attribute("timing_type") == "setup_rising"]
        if not setups:
            raise SystemExit(f"{port} has no setup arc")
        for timing in sorted(setups, key=lambda group: group.start, reverse=True):
            text = text[:timing.start] + text[timing.end:]
        print(f"{port}: {len(setups)} setup arcs removed (setup slack {slack:.1f} ps)")
    Path(args.out).write_text(text)
    liberty.parse(text)


if __name__ == "__main__":
    main()
