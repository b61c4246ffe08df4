#!/usr/bin/env python3
"""Worst and mean static drop of each supply net from the router's voltage files."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("files", nargs="+", help="NET.csv voltage files; VSS files are read as ground")
arguments = parser.parse_args()

for path in arguments.files:
    ground = path.endswith("VSS.csv")
    reference = 0.0 if ground else arguments.volts
    drops = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            drops.append((abs(float(row["Voltage"]) - reference), row["Instance"], float(row["X location"]), float(row["Y location"])))
    if not drops:
        sys.exit(f"FAIL {path}: no voltages")
    worst = max(drops)
    mean = sum(drop[0] for drop in drops) / len(drops)
    print(f"{path.rsplit('/', 1)[-1][:-4]}: worst {100 * worst[0] / arguments.volts:.2f}% ({1000 * worst[0]:.1f} mV) at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}), mean {100 * mean / arguments.volts:.3f}%")
