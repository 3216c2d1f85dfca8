#!/usr/bin/env python3
"""SRAM clock edges in the sustained run against the access schedule."""

import argparse
import pathlib
import re
import sys

# Share of the full-rate window's edges on which each macro of a group is
# accessed, one market update every two cycles on distinct legs
GROUPS = [
    ("market book", 0.25),
    ("resting and in-flight", 0.25),
    ("fan-out table", 0.5),
    ("journal", 0.0),
    ("shadow copies", 0.5),
    ("banks", 1.0),
]

# Updates take one side for 16 events in a row, so a one-sided macro sees up
# to 8 accesses more or fewer in 400 events, and each end of the window can
# cut one more: 10 edges of 800 at most.
TOLERANCE = 0.02

# Edges from a port transfer to the last macro access that it causes: 12 of
# latency and up to 4 in the input buffer
PIPELINE_EDGES = 16

FULL_RATE_CASE = "full rate on distinct legs"
IDLE_CASE = "latency on both phases"

GATE_LINE = re.compile(
    r"^GATE (WINDOW|IDLE) (\S+) (fakeram_256x128|fakeram_256x64|fakeram7_64x256) "
    r"case ([\d.]+) from ([\d.]+) to ([\d.]+) ns edges (\d+) of (\d+)(?: quiet (-?\d+))?$")
CASE_LINE = re.compile(r"^CASE (.+) at ([\d.]+) ns$")
BENCH_WINDOW = re.compile(r"^\s+\d+ events and \d+ records in (\d+) cycles$")


def fail(message):
    print(f"GATE COUNT FAIL: {message}")
    sys.exit(1)


def group_of(path, macro):
    """Group of a macro from its model and the instance name of its wrapper."""
    if macro == "fakeram7_64x256":
        return "banks"
    if macro == "fakeram_256x64":
        return "journal"
    parts = path.split(".")
    wrapper = parts[-3] if len(parts) >= 3 else ""
    if "market" in wrapper:
        return "market book"
    if "resting" in wrapper or "inflight" in wrapper:
        return "resting and in-flight"
    if "fanout" in wrapper:
        return "fan-out table"
    if "copy" in wrapper:
        return "shadow copies"
    return None


def wrapper(path):
    """Instance path of a macro's wrapper, for the report."""
    return ".".join(path.split(".")[:-2])


parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of the sustained run with tests/gate_count.sv bound in")
parser.add_argument("--status", type=int, default=0, help="the simulator's exit status")
args = parser.parse_args()

try:
    lines = pathlib.Path(args.log).read_text(errors="replace").splitlines()
except OSError as error:
    fail(f"cannot read {args.log}: {error}")
if args.status != 0:
    fail(f"the simulator exited with {args.status}")
# Verilator closes its log with a report of its own, each line after "- "
bench_lines = list(lines)
while bench_lines and bench_lines[-1].startswith("- "):
    bench_lines.pop()
if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
    fail("the sustained run did not end in BENCH PASS")

# Parse
cases = {}
bench_cycles = None
records = {"WINDOW": {}, "IDLE": {}}
for line in lines:
    if line.startswith("GATE "):
        match = GATE_LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        kind, path, macro = match.group(1, 2, 3)
        if path in records[kind]:
            fail(f"two {kind} lines for {path}")
        records[kind][path] = {
            "macro": macro,
            "case": float(match.group(4)),
            "from": float(match.group(5)),
            "to": float(match.group(6)),
            "edges": int(match.group(7)),
            "cycles": int(match.group(8)),
            "quiet": None if match.group(9) is None else int(match.group(9)),
        }
        continue
    match = CASE_LINE.match(line)
    if match:
        cases.setdefault(match.group(1), float(match.group(2)))
        continue
    match = BENCH_WINDOW.match(line)
    if match:
        bench_cycles = int(match.group(1))

for name in (FULL_RATE_CASE, IDLE_CASE):
    if name not in cases:
        fail(f"no CASE line for \"{name}\"")
if bench_cycles is None:
    fail("the bench printed no full-rate count")
for kind in records:
    if set(records[kind]) != set(records["WINDOW"]) | set(records["IDLE"]):
        fail(f"{kind} lines are missing for some macros")


def interval(kind, case_name):
    """The one interval that every macro reported, checked against the log."""
    spans = {(item["case"], item["from"], item["to"], item["cycles"]) for item in records[kind].values()}
    if len(spans) != 1:
        fail(f"the macros disagree on the {kind.lower()} interval: {sorted(spans)}")
    case_time, start, end, cycles = spans.pop()
    if abs(case_time - cases[case_name]) > 0.0005:
        fail(f"the {kind.lower()} interval counts from {case_time:.3f} ns, "
             f"but the case \"{case_name}\" starts at {cases[case_name]:.3f} ns")
    if cycles <= 0 or end <= start:
        fail(f"empty {kind.lower()} interval")
    return start, end, cycles


window_start, window_end, window_cycles = interval("WINDOW", FULL_RATE_CASE)
idle_start, idle_end, idle_cycles = interval("IDLE", IDLE_CASE)
period = (window_end - window_start) / window_cycles
if window_cycles != bench_cycles:
    fail(f"the window has {window_cycles} cycles, the bench counts over {bench_cycles}")
if abs(window_start - cases[FULL_RATE_CASE] - 300 * period) > 0.002:
    fail(f"the window starts at {window_start:.3f} ns, not 300 cycles after the case")
if abs(idle_end - idle_start - idle_cycles * period) > 0.002:
    fail(f"the idle interval from {idle_start:.3f} to {idle_end:.3f} ns is not {idle_cycles} cycles")
if any(item["quiet"] is None for item in records["IDLE"].values()):
    fail("an IDLE line gives no quiet edges")
quiet = min(item["quiet"] for item in records["IDLE"].values())
if quiet < PIPELINE_EDGES:
    fail(f"the ports were busy {quiet} edges before the idle interval, less than {PIPELINE_EDGES}")

# Group the macros
members = {name: [] for name, _ in GROUPS}
for path, item in records["WINDOW"].items():
    group = group_of(path, item["macro"])
    if group is None:
        fail(f"no group for {path}")
    members[group].append(path)
lanes = len(members["banks"])
counts = {"market book": 2, "resting and in-flight": 4, "fan-out table": 1, "journal": 1,
          "shadow copies": 2 * lanes, "banks": lanes}
for name, count in counts.items():
    if len(members[name]) != count:
        fail(f"{len(members[name])} macros in the group {name}, expected {count}")
if not 3 <= lanes <= 6:
    fail(f"{lanes} banks, so {lanes} lanes, outside 3 to 6")

print(f"Full-rate window: {window_start:.3f} to {window_end:.3f} ns, {window_cycles} core cycles "
      f"of {period:.4f} ns, tolerance {TOLERANCE} on every macro")
print(f"Idle interval: {idle_start:.3f} to {idle_end:.3f} ns, {idle_cycles} core cycles, "
      f"ports quiet for {quiet} edges before it")
print()

# Full-rate window
failures = []
details = []
print(f"{'group':<24}{'macros':>7}{'edges':>8}{'cycles':>8}{'fraction':>10}{'range':>15}"
      f"{'expected':>10}  verdict")
for name, expected in GROUPS:
    fractions = []
    for path in sorted(members[name]):
        fraction = records["WINDOW"][path]["edges"] / window_cycles
        fractions.append(fraction)
        if abs(fraction - expected) > TOLERANCE:
            details.append(f"  {wrapper(path)}: {records['WINDOW'][path]['edges']} edges in the window, "
                           f"{fraction:.4f}")
    edges = sum(records["WINDOW"][path]["edges"] for path in members[name])
    mean = edges / (window_cycles * len(members[name]))
    good = all(abs(fraction - expected) <= TOLERANCE for fraction in fractions)
    if not good:
        failures.append(f"full-rate {name}")
    span = f"{min(fractions):.4f}-{max(fractions):.4f}"
    print(f"{name:<24}{len(members[name]):>7}{edges:>8}{window_cycles:>8}{mean:>10.4f}{span:>15}"
          f"{expected:>10.4f}  {'PASS' if good else 'FAIL'}")
print()

# Idle interval
print(f"{'group':<24}{'macros':>7}{'edges':>8}{'cycles':>8}{'expected':>10}  verdict")
for name, _ in GROUPS:
    edges = 0
    for path in sorted(members[name]):
        count = records["IDLE"][path]["edges"]
        edges += count
        if count:
            details.append(f"  {wrapper(path)}: {count} edges while idle")
    if edges:
        failures.append(f"idle {name}")
    print(f"{name:<24}{len(members[name]):>7}{edges:>8}{idle_cycles:>8}{0:>10}  "
          f"{'PASS' if edges == 0 else 'FAIL'}")
print()

if details:
    print("Macros outside their bound:")
    print("\n".join(details))
    print()
if failures:
    fail(", ".join(failures))
print("GATE COUNT PASS")
