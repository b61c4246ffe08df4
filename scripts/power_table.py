#!/usr/bin/env python3
"""Power of sign-off runs by group, and each SRAM macro's power beside its enabled share."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = [("clock_power_mw", "clock tree"), ("sequential_power_mw", "registers"),
          ("combinational_power_mw", "logic"), ("macro_power_mw", "macros"), ("power_mw", "total")]
# Leakage is a part of every group above, and the SLVT cells' leakage a part of it.
LEAKAGE = [("leakage_power_mw", "leakage, in the groups above"), ("slvt_leakage_mw", "of it, SLVT cells")]
# Spare cells (spare_NN_*), in the groups above: their flops' clock pins, and the leakage
# of every spare.
SPARES = [("spare_flop_mw", "spare flops, in the groups above"), ("spare_leakage_mw", "leakage of every spare cell, in uW")]
# Spares that a change in the metal took, from the spare check's report, leave the rows
# above for a row of their own.
USED = [("used_spare_mw", "spares in use, in the groups above")]


def read_activity(path):
    activity = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    return activity


def read_used(path):
    """Names of the used spares that a spare check's report lists, or None where it lists none."""
    names, listing, found_list = set(), False, False
    for line in Path(path).read_text().splitlines():
        if line.startswith("Used spares:"):
            listing = found_list = True
        elif listing and (found := re.match(r"  (spare_\S+) ", line)):
            names.add(found[1])
        else:
            listing = False
    return names if found_list else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LABEL=SIGN-OFF RUN FOLDER")
    parser.add_argument("--fixed-mw", type=float, required=True, help="fixed analysis power of each SRAM")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--used", action="append", default=[], help="LABEL=SPARE CHECK REPORT of a run")
    args = parser.parse_args()
    used_reports = dict(entry.split("=", 1) for entry in args.used)

    runs = []
    for entry in args.run:
        label, folder = entry.split("=", 1)
        folder = Path(folder)
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        missing = [key for key, _ in GROUPS + LEAKAGE[:1] if key not in figures]
        if missing:
            print(f"FAIL {label}: no {', '.join(missing)} in {folder}/report.json")
            return 1
        activity = read_activity(folder / "activity" / "activity.tcl")
        if args.clock not in activity:
            print(f"FAIL {label}: no activity of {args.clock} in {folder}/activity/activity.tcl")
            return 1
        macros = {}
        leakage = {"all": 0.0, "slvt": 0.0}
        spares = {"flop": 0.0, "leakage": 0.0, "cells": 0, "used": 0.0}
        used = set()
        if label in used_reports:
            used = read_used(used_reports[label]) if Path(used_reports[label]).exists() else None
            if used is None:
                print(f"FAIL {label}: no list of used spares in {used_reports[label]}")
                return 1
        with open(folder / "power" / "instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"].startswith("fakeram"):
                    macros[row["instance"]] = float(row["total_w"]) * 1000.0
                leakage["all"] += float(row["leakage_w"]) * 1000.0
                if row["cell"].endswith("_ASAP7_75t_SL"):
                    leakage["slvt"] += float(row["leakage_w"]) * 1000.0
                if row["instance"] in used:
                    spares["used"] += float(row["total_w"]) * 1000.0
                elif re.match(r"spare_\d+_", row["instance"]):
                    spares["cells"] += 1
                    spares["leakage"] += float(row["leakage_w"]) * 1000.0
                    if row["cell"].startswith("SDF"):
                        spares["flop"] += float(row["total_w"]) * 1000.0
        figures = dict(figures, slvt_leakage_mw=leakage["slvt"], spare_flop_mw=spares["flop"],
                       spare_leakage_mw=spares["leakage"], used_spare_mw=spares["used"])
        if not macros:
            print(f"FAIL {label}: no SRAM macro in {folder}/power/instances.tsv")
            return 1
        runs.append((label, figures, activity, macros))

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Group (mW)")
    for label, *_ in runs:
        print(f"     - {label}")
    for key, name in GROUPS + LEAKAGE + SPARES + (USED if used_reports else []):
        print(f"   * - {name}")
        for _, figures, _, _ in runs:
            if key == "spare_leakage_mw":
                print(f"     - {figures[key] * 1000.0:.4f}")
            else:
                print(f"     - {figures[key]:.2f}" if key in dict(GROUPS) else f"     - {figures[key]:.3f}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - SRAM")
    for label, *_ in runs:
        print(f"     - {label}: enabled, clock edges, mW")
    clock_rate = {label: activity[args.clock][0] for label, _, activity, _ in runs}
    for macro in sorted(runs[0][3]):
        print(f"   * - ``{macro}``")
        for label, _, activity, macros in runs:
            enabled = activity.get(f"{macro}.ce_in", (0.0, float("nan")))[1]
            edges = activity.get(f"{macro}.clk", (float("nan"), 0.0))[0] / clock_rate[label]
            power = macros.get(macro, float("nan")) + args.fixed_mw
            print(f"     - {enabled:.3f}, {edges:.3f}, {power:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
