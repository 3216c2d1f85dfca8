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


def drc_count(path):
    """Violations in a router DRC report; an empty report holds none."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        print(f"FLOW GATE FAIL: cannot read {path}: {error}")
        sys.exit(2)
    count = sum(1 for line in text.splitlines() if line.startswith("violation type:"))
    if text.strip() and not count:
        print(f"FLOW GATE FAIL: {path} is not empty but names no violation type")
        sys.exit(2)
    return count


parser = argparse.ArgumentParser()
parser.add_argument("logs", help="the flow's log folder of the base variant")
parser.add_argument("--eco", help="log folder of the ECO variant, whose final report then gives the slack")
parser.add_argument("--eco-drc", help="router DRC report of the ECO's detailed routing")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--name", default="betanzos")
args = parser.parse_args()
if bool(args.eco) != bool(args.eco_drc):
    parser.error("--eco and --eco-drc go together")

logs = pathlib.Path(args.logs)
route = load(logs / "5_2_route.json")
report = load(pathlib.Path(args.eco or logs) / "6_report.json")
keys = pending_keys(args.pending)

# Figures that must be present
figures = {
    "router DRC": ("detailedroute__route__drc_errors", route, "routing"),
    "setup WNS (ps)": ("finish__timing__setup__ws", report, "slack"),
    "hold WNS (ps)": ("finish__timing__hold__ws", report, "slack"),
}
if args.eco_drc:
    figures["ECO router DRC"] = ("drc_errors", {"drc_errors": drc_count(args.eco_drc)}, "routing")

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
