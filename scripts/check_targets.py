#!/usr/bin/env python3
"""Hold the signed-off levels to the targets that the sign-off command does not measure.

SLVT share of the standard cells at each level, from the final DEF, and the static drop of
the levels added rail by rail, from each level's sign-off report. Anything that can't be
read fails.
"""
import argparse
import json
import re
import sys

SLVT_LIMIT_PCT = 25.0
DROP_LIMIT_PCT = 3.0


def read_components(def_path):
    """Cell masters of every component in a DEF."""
    masters = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not inside:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return masters


def slvt_share(def_path):
    masters = [m for m in read_components(def_path)
               if m.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
               and not m.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if not masters:
        raise ValueError(f"{def_path}: no standard cells found")
    slvt = sum(1 for m in masters if m.endswith("_ASAP7_75t_SL"))
    return 100.0 * slvt / len(masters), slvt, len(masters)


def rail_drops(report_path):
    """Drop on each supply net, in percent of the supply, from a sign-off report."""
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{report_path}: the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: can't read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{report_path}: no drop items")
    return drops


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF,REPORT",
                        help="a level's final DEF and its sign-off report.json")
    args = parser.parse_args(argv)

    failures = 0
    totals = {}
    for entry in args.level:
        try:
            name, paths = entry.split("=", 1)
            def_path, report_path = paths.split(",", 1)
            share, slvt, cells = slvt_share(def_path)
            drops = rail_drops(report_path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL {entry}: {error}")
            failures += 1
            continue

        verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt:{name} {share:.1f}% of {cells} cells ({slvt} SLVT, at most {SLVT_LIMIT_PCT:.0f}%)")
        for rail, drop in sorted(drops.items()):
            print(f"     drop:{name}:{rail} {drop:.3f}%")
            totals.setdefault(rail, []).append(drop)

    for rail, drops in sorted(totals.items()):
        total = sum(drops)
        verdict = "PASS" if total <= DROP_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} drop:{rail} {total:.3f}% over {len(drops)} levels (at most {DROP_LIMIT_PCT:.0f}%)")
    if len(totals) == 0:
        print("FAIL drop: no rail was read")
        failures += 1

    print("TARGETS PASS" if failures == 0 else f"TARGETS FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
