"""Hold every net that a metal change does not list to its wiring in the base release.

Each NETS and SPECIALNETS entry of the two DEF files is compared whole, pins and wiring, and
the clock nets are counted apart, since the change must leave the trees exactly as they were.
"""
import argparse
import re
import sys


def entries(path, section):
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;$(.*?)^END {section}$", text, re.M | re.S)
    if not match:
        print(f"HELD FAIL: {path} has no {section} section")
        sys.exit(1)
    found = {}
    for entry in re.split(r"\n(?=\s*- )", match.group(1)):
        entry = entry.strip()
        if entry.startswith("- "):
            found[entry.split()[1].replace("\\", "")] = re.sub(r"\s+", " ", entry)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="the nets that the change routes again, one a line")
    arguments = parser.parse_args()
    changed = {line.strip().replace("\\", "") for line in open(arguments.changed) if line.strip()}
    faults = []
    for section in ("NETS", "SPECIALNETS"):
        before = entries(arguments.before, section)
        after = entries(arguments.after, section)
        held = [name for name in before if name not in changed]
        moved = [name for name in held if before[name] != after.get(name)]
        clocks = [name for name in held if "USE CLOCK" in before[name]]
        moved_clocks = [name for name in clocks if name in moved]
        added = sorted(set(after) - set(before) - changed)
        print(f"{section}: {len(held)} held, {len(held) - len(moved)} unchanged, "
              f"{len(clocks) - len(moved_clocks)} of {len(clocks)} clock nets unchanged, "
              f"{len([n for n in changed if n in after])} changed")
        faults += [f"{section} {name} differs from the base" for name in moved]
        faults += [f"{section} {name} is new and not listed" for name in added]
    for fault in faults[:20]:
        print(f"HELD FAIL: {fault}")
    if faults:
        print(f"HELD FAIL: {len(faults)} nets")
        sys.exit(1)
    print("HELD PASS: every net that the change does not list is as in the base, clock nets included")


if __name__ == "__main__":
    main()
