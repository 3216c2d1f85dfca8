#!/usr/bin/env python3
"""Sums the sign-off's per-instance power by SRAM macro group.

Reads power/instances.tsv of a sign-off run folder (instance, cell and the
internal, switching, leakage and total power in watts) and prints, for each
macro group of the plan's SRAM clock power table, the macro count and the
power in mW, then the macros' sum, the rest of the block and the total.

Exit 0 when every one of the 26 macros falls in exactly one group, 1 when
not, and 2 when the file cannot be read.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Group, expected macro count and the pattern of the macro instances
GROUPS = [
    ("market book", 2, r"^u_overlay\.u_market_(bid|ask)\.u_macro$"),
    ("resting and in-flight", 4, r"^u_overlay\.u_(resting|inflight)_(bid|ask)\.u_macro$"),
    ("fan-out table", 1, r"^u_overlay\.u_fanout\.u_macro$"),
    ("journal", 1, r"^u_overlay\.u_journal\.u_macro$"),
    ("shadow copies", 12, r"^g_lane\[\d\]\.u_lane\.u_(bid|ask)_copy\.u_macro$"),
    ("banks", 6, r"^g_lane\[\d\]\.u_lane\.u_bank\.u_macro$"),
]
MACRO_CELL = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with power/instances.tsv")
    args = parser.parse_args()
    path = args.run / "power" / "instances.tsv"
    try:
        with path.open() as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            row["total"] = float(row["total_w"]) * 1e3
    except (OSError, KeyError, ValueError) as error:
        print(f"POWER GROUPS CANNOT RUN: {path}: {error}")
        return 2
    if not rows:
        print(f"POWER GROUPS CANNOT RUN: {path} holds no instance")
        return 2

    failures = []
    sums = {name: [0, 0.0] for name, _, _ in GROUPS}
    macros = 0
    macro_power = 0.0
    for row in rows:
        if not MACRO_CELL.match(row["cell"]):
            continue
        macros += 1
        macro_power += row["total"]
        names = [name for name, _, pattern in GROUPS if re.match(pattern, row["instance"])]
        if len(names) != 1:
            failures.append(f"{row['instance']} matches {len(names)} groups")
            continue
        sums[names[0]][0] += 1
        sums[names[0]][1] += row["total"]
    total = sum(row["total"] for row in rows)

    print(f"Power by SRAM macro group, {path}")
    print(f"{'group':<24} {'macros':>6} {'mW':>8} {'mW a macro':>11}")
    for name, expected, _ in GROUPS:
        count, power = sums[name]
        if count != expected:
            failures.append(f"{name}: {count} macros, {expected} expected")
        each = power / count if count else 0.0
        print(f"{name:<24} {count:>6} {power:>8.2f} {each:>11.2f}")
    print(f"{'macros':<24} {macros:>6} {macro_power:>8.2f}")
    print(f"{'rest of the block':<24} {'':>6} {total - macro_power:>8.2f}")
    print(f"{'total':<24} {'':>6} {total:>8.2f}")
    if macros != 26:
        failures.append(f"{macros} macros, 26 expected")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("POWER GROUPS PASS" if not failures else f"POWER GROUPS FAIL: {len(failures)} findings")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
