#!/usr/bin/env python3
"""Landing gate on the flow's own metrics: router DRC and final slack."""

import argparse
import fnmatch
import json
import pathlib
import sys


def load(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FLOW GATE FAIL: cannot read {path}: {error}")
        sys.exit(2)


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatch(key, pattern) or fnmatch.fnmatch(pattern, key + ":*")
               for pattern in keys)


parser = argparse.ArgumentParser()
parser.add_argument("logs", help="the flow's log folder of the variant")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--name", default="betanzos")
args = parser.parse_args()

logs = pathlib.Path(args.logs)
route = load(logs / "5_2_route.json")
report = load(logs / "6_report.json")
keys = pending_keys(args.pending)

# Figures that must be present
figures = {
    "router DRC": ("detailedroute__route__drc_errors", route, "routing"),
    "setup WNS (ps)": ("finish__timing__setup__ws", report, "slack"),
    "hold WNS (ps)": ("finish__timing__hold__ws", report, "slack"),
}

failures = 0
for label, (metric, source, check) in figures.items():
    if metric not in source:
        print(f"FLOW GATE FAIL: {metric} missing")
        failures += 1
        continue
    value = float(source[metric])
    bad = value > 0 if check == "routing" else value < 0
    state = "ok"
    if bad:
        if listed(f"{args.name}:{check}", keys):
            state = "listed in pending"
        else:
            state = "FAIL"
            failures += 1
    print(f"{label:16s} {value:10.2f}  {state}")

if failures:
    print(f"FLOW GATE FAIL: {failures} item(s)")
    sys.exit(1)
print("FLOW GATE PASS")
