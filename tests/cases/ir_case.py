#!/usr/bin/env python3
"""Writes a small synthetic sign-off run for scripts/ir_check.py.

The good run meets both IR limits. --hot-spot adds a local drop that keeps the
worst node under 3% but lifts one window over 2.2%, and leaves the 256x64
macro at 1.95 mW, as a gated macro clock would. --garbled cuts a line of the
VSS voltage file, which the check must refuse to read.
"""

import argparse
import json
import math
from pathlib import Path

SUPPLY = 0.7
WIDTH = 100.0
HEIGHT = 70.0
ROW_UM = 0.27
NODE_PITCH_UM = 0.54
STRAP_PITCH_UM = 10.0
HOT_SPOT = (40.0, 35.0, 10.0, 0.007)

# Name, cell, lower left corner and size in um, power in W
MACROS = [
    ("u_overlay.market_bid", "fakeram_256x128", (70.0, 4.0), (16.72, 60.0), 3.76e-3),
    ("g_lane_0.u_lane.bank", "fakeram7_64x256", (5.0, 40.0), (25.0, 25.0), 3.76e-3),
    ("u_overlay.journal", "fakeram_256x64", (5.0, 5.0), (16.72, 20.0), 3.76e-3),
]


def inside_macro(x, y):
    return any(left <= x <= left + width and bottom <= y <= bottom + height
               for _, _, (left, bottom), (width, height), _ in MACROS)


def drop_fraction(x, y, rail, hot_spot):
    bowl = math.sin(math.pi * x / WIDTH) * math.sin(math.pi * y / HEIGHT)
    phase = (x % STRAP_PITCH_UM) / (STRAP_PITCH_UM / 2) - 1
    drop = 0.006 + 0.006 * bowl + 0.004 * (1 - phase * phase)
    if hot_spot:
        centre_x, centre_y, sigma, peak = HOT_SPOT
        drop += peak * math.exp(-((x - centre_x) ** 2 + (y - centre_y) ** 2) / (2 * sigma * sigma))
    return drop * (1.0 if rail == "VDD" else 0.95)


def write_run(folder, hot_spot, garbled):
    for sub in ("ir", "power", "layout"):
        (folder / sub).mkdir(parents=True, exist_ok=True)

    report = {
        "name": "betanzos",
        "verdict": "FAIL",
        "not_run": [],
        "checks": {
            "power": {"status": "pass", "items": [
                {"name": "total", "status": "pass", "text": "512.3 mW on the run test=virus, mode func, corner TT"}]},
            "ir": {"status": "pass", "items": [
                {"name": "drop/VDD", "status": "pass", "text": "1.59 % (at most 2.4), 11.1 mV at cell_80_83 (45.1, 35.1)"},
                {"name": "drop/VSS", "status": "pass", "text": "1.51 % (at most 2.4), 10.6 mV at cell_80_83 (45.1, 34.8)"}]},
        },
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    (folder / "layout" / "final.def").write_text(
        "VERSION 5.8 ;\nDESIGN betanzos ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;\nEND DESIGN\n")

    power = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for rail, first_row in (("VDD", 0), ("VSS", 1)):
        (folder / "ir" / f"{rail}.tcl").write_text(f'set ::so::net "{rail}"\nset ::so::volts "{SUPPLY}"\n')
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        cell = 0
        for row in range(first_row, int(HEIGHT / ROW_UM), 2):
            y = row * ROW_UM
            for step in range(int(WIDTH / NODE_PITCH_UM)):
                x = (step + 0.5) * NODE_PITCH_UM
                if inside_macro(x, y):
                    continue
                drop = SUPPLY * drop_fraction(x, y, rail, hot_spot)
                volts = SUPPLY - drop if rail == "VDD" else drop
                # Two cells share every node, as the upper and lower rows do
                for half in (0, 1):
                    name = f"cell_{row - first_row + half}_{step}"
                    lines.append(f"{name},{rail},M1,{x:.4f},{y:.4f},{volts:.6f}")
                    if rail == "VDD":
                        power.append(f"{name}\tNAND2xp33_ASAP7_75t_L\t1e-06\t1e-06\t1e-08\t2.01e-06")
                    cell += 1
        for name, _, (left, bottom), (width, height), _ in MACROS:
            for index in range(4):
                x, y = left + width * (index + 0.5) / 4, bottom + height
                drop = SUPPLY * drop_fraction(x, y, rail, hot_spot) * 0.8
                volts = SUPPLY - drop if rail == "VDD" else drop
                lines.append(f"{name},{rail},M4,{x:.4f},{y:.4f},{volts:.6f}")
        if garbled and rail == "VSS":
            lines[len(lines) // 2] = lines[len(lines) // 2][:20]
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")

    for name, cell, _, _, watts in MACROS:
        if hot_spot and cell == "fakeram_256x64":
            watts = 1.95e-3
        power.append(f"{name}\t{cell}\t{watts * 0.9:.6g}\t0\t{watts * 0.1:.6g}\t{watts:.6g}")
    (folder / "power" / "instances.tsv").write_text("\n".join(power) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--hot-spot", action="store_true")
    parser.add_argument("--garbled", action="store_true")
    args = parser.parse_args()
    write_run(args.folder, args.hot_spot, args.garbled)


if __name__ == "__main__":
    main()
