#!/usr/bin/env python3
"""Static IR drop of a sign-off run against the node and window limits, with maps.

Exit 0 when every check passes, 1 when one fails, 2 when a check cannot run.
"""

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# The limits hold at 1.25 times the power-virus power, and static drop
# scales with load current.
SCALE = 1.25
NODE_LIMIT_PCT = 3.0
WINDOW_LIMIT_PCT = 2.2
WINDOW_UM = 25
STEP_UM = 5
TILE_UM = 1.0

RAILS = {"VDD": "power", "VSS": "ground"}
RAIL_LAYERS = {"M1", "M2"}
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MACRO_ESTIMATES_MW = {
    "fakeram_256x128": 3.5,
    "fakeram7_64x256": 3.5,
    "fakeram_256x64": 2.0,
}


class CannotRun(Exception):
    pass


# Run files

def read_report(run, label):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    checks = report.get("checks") or {}
    if "ir" in (report.get("not_run") or []) or "ir" not in checks:
        raise CannotRun(f"{path}: the run did not make its IR analysis")
    solved = {item.get("name"): item.get("status") for item in checks["ir"].get("items", [])}
    for rail in RAILS:
        if solved.get(f"drop/{rail}") not in ("pass", "fail"):
            raise CannotRun(f"{path}: the IR analysis of {rail} did not finish")
    total = [item.get("text", "") for item in (checks.get("power") or {}).get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        raise CannotRun(f"{path}: the power check does not name its workload and corner")
    workload, mode, corner = match.groups()
    if label not in workload:
        raise CannotRun(f"{path}: the run's workload is {workload}, not the {label} run")
    return workload, mode, corner


def read_supply(run):
    volts = {}
    for rail in RAILS:
        path = run / "ir" / f"{rail}.tcl"
        try:
            match = re.search(r'^set ::so::volts "?([0-9.eE+-]+)"?$', path.read_text(), re.M)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        if not match:
            raise CannotRun(f"{path} sets no supply voltage")
        volts[rail] = float(match.group(1))
    if len(set(volts.values())) != 1 or not 0.3 < volts["VDD"] < 1.5:
        raise CannotRun(f"the IR runs give supplies {volts}")
    return volts["VDD"]


def read_die(run):
    path = run / "layout" / "final.def"
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                if match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
                    units = float(match.group(1))
                elif match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    if units:
                        return [int(value) / units for value in match.groups()]
                    break
                elif line.startswith(("COMPONENTS", "ROW")):
                    break
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    raise CannotRun(f"{path} gives no units and die area ahead of its rows")


def read_nodes(path, rail, supply):
    names, xs, ys, drops, on_rails = [], [], [], [], []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != VOLTAGE_COLUMNS:
                raise CannotRun(f"{path}: the columns are {header}, not {VOLTAGE_COLUMNS}")
            for number, row in enumerate(rows, 2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    raise CannotRun(f"{path} line {number}: cannot read {row}")
                if not all(map(math.isfinite, (x, y, volts))):
                    raise CannotRun(f"{path} line {number}: {row}")
                names.append(row[0].replace("\\", ""))
                xs.append(x)
                ys.append(y)
                drops.append(supply - volts if RAILS[rail] == "power" else volts)
                on_rails.append(row[2] in RAIL_LAYERS)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not names:
        raise CannotRun(f"{path} holds no node")
    return names, np.array(xs), np.array(ys), np.array(drops), np.array(on_rails)


def read_macro_power(run):
    path = run / "power" / "instances.tsv"
    found = {cell: [] for cell in MACRO_ESTIMATES_MW}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != POWER_COLUMNS:
                raise CannotRun(f"{path}: the columns are {header}, not {POWER_COLUMNS}")
            for number, line in enumerate(stream, 2):
                row = line.rstrip("\n").split("\t")
                if len(row) != len(POWER_COLUMNS):
                    raise CannotRun(f"{path} line {number}: cannot read {row}")
                if row[1] in found:
                    try:
                        found[row[1]].append((float(row[5]) * 1e3, row[0]))
                    except ValueError:
                        raise CannotRun(f"{path} line {number}: cannot read {row}")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if missing := [cell for cell, copies in found.items() if not copies]:
        raise CannotRun(f"{path} has no instance of {', '.join(missing)}")
    return found


# Analysis

def window_starts(tiles, size, step):
    starts = list(range(0, tiles - size + 1, step))
    if starts and starts[-1] != tiles - size:
        starts.append(tiles - size)
    return starts


def analyse_rail(run, rail, supply, die):
    names, xs, ys, drops, on_rails = read_nodes(run / "ir" / f"{rail}.voltage.csv", rail, supply)
    if drops.min() < -1e-4 * supply:
        raise CannotRun(f"{rail}: a node lies {-drops.min() * 1e3:.3g} mV beyond the supply")
    percent = 100.0 * SCALE * drops / supply
    worst = int(np.argmax(percent))
    result = {
        "rail": rail,
        "node_pct": float(percent[worst]),
        "node_at": (float(xs[worst]), float(ys[worst])),
        "node_instance": names[worst],
    }

    # Tile map of the M1 and M2 rail nodes. Several cells can share one
    # node, so each node counts once.
    left, bottom, right, top = die
    columns = math.ceil((right - left) / TILE_UM)
    rows = math.ceil((top - bottom) / TILE_UM)
    nodes = np.unique(np.stack([xs[on_rails], ys[on_rails], percent[on_rails]], axis=1), axis=0)
    if not len(nodes):
        raise CannotRun(f"{rail}: no node on {' or '.join(sorted(RAIL_LAYERS))}")
    column = np.clip(((nodes[:, 0] - left) / TILE_UM).astype(int), 0, columns - 1)
    row = np.clip(((nodes[:, 1] - bottom) / TILE_UM).astype(int), 0, rows - 1)
    total = np.zeros((rows, columns))
    count = np.zeros((rows, columns))
    np.add.at(total, (row, column), nodes[:, 2])
    np.add.at(count, (row, column), 1)
    occupied = count > 0
    tile_map = np.where(occupied, total / np.maximum(count, 1), np.nan)

    # Windows: the mean of the occupied tiles inside each
    size = round(WINDOW_UM / TILE_UM)
    step = round(STEP_UM / TILE_UM)
    if rows < size or columns < size:
        raise CannotRun(f"the die is smaller than one {WINDOW_UM} um window")
    sums = np.pad(np.cumsum(np.cumsum(np.nan_to_num(tile_map), 0), 1), ((1, 0), (1, 0)))
    counts = np.pad(np.cumsum(np.cumsum(occupied, 0), 1), ((1, 0), (1, 0)))
    best = (-1.0, None)
    windows = 0
    for y0 in window_starts(rows, size, step):
        for x0 in window_starts(columns, size, step):
            y1, x1 = y0 + size, x0 + size
            inside = counts[y1, x1] - counts[y0, x1] - counts[y1, x0] + counts[y0, x0]
            if not inside:
                continue
            windows += 1
            mean = (sums[y1, x1] - sums[y0, x1] - sums[y1, x0] + sums[y0, x0]) / inside
            if mean > best[0]:
                best = (mean, (x0, y0))
    if not windows:
        raise CannotRun(f"{rail}: no window holds a rail node")
    x0, y0 = best[1]
    result |= {
        "window_pct": float(best[0]),
        "window_at": (left + x0 * TILE_UM, bottom + y0 * TILE_UM),
        "window_tiles": (x0, y0, size),
        "node_tile": (int((xs[worst] - left) / TILE_UM), int((ys[worst] - bottom) / TILE_UM)),
        "windows": windows,
        "map": tile_map,
        "passed": percent[worst] <= NODE_LIMIT_PCT and best[0] <= WINDOW_LIMIT_PCT,
    }
    return result


def analyse(run, label):
    workload, mode, corner = read_report(run, label)
    supply = read_supply(run)
    die = read_die(run)
    rails = [analyse_rail(run, rail, supply, die) for rail in RAILS]
    macros = read_macro_power(run)
    return {"label": label, "workload": workload, "mode": mode, "corner": corner, "supply": supply, "rails": rails,
            "macros": macros}


# Pictures, written without a plotting package

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}
COLOURS = np.array([[20, 30, 120], [0, 140, 220], [40, 190, 90], [240, 220, 40], [220, 40, 30]], float)
EMPTY = np.array([45, 45, 45], np.uint8)
PIXELS_PER_TILE = 3


def colour(values):
    position = np.clip(values / NODE_LIMIT_PCT, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return ((1 - fraction) * COLOURS[low] + fraction * COLOURS[low + 1]).astype(np.uint8)


def draw_text(image, text, x, y, scale=2):
    for glyph in text:
        bits = GLYPHS[glyph]
        for index, bit in enumerate(bits):
            if bit == "1":
                row, column = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 255
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_map(path, result):
    tile_map = result["map"][::-1]
    rows, columns = tile_map.shape
    image = np.where(np.isnan(tile_map)[..., None], EMPTY, colour(np.nan_to_num(tile_map)))
    image = image.repeat(PIXELS_PER_TILE, 0).repeat(PIXELS_PER_TILE, 1)

    # Worst window outline
    x0, y0, size = result["window_tiles"]
    left, right = x0 * PIXELS_PER_TILE, (x0 + size) * PIXELS_PER_TILE - 1
    top, bottom = (rows - y0 - size) * PIXELS_PER_TILE, (rows - y0) * PIXELS_PER_TILE - 1
    for offset in range(2):
        image[top + offset, left:right + 1] = 255
        image[bottom - offset, left:right + 1] = 255
        image[top:bottom + 1, left + offset] = 255
        image[top:bottom + 1, right - offset] = 255

    # Worst node: a ring of 4 tiles' radius, white outside and black inside
    column, row = result["node_tile"]
    centre_x = column * PIXELS_PER_TILE + PIXELS_PER_TILE // 2
    centre_y = (rows - 1 - row) * PIXELS_PER_TILE + PIXELS_PER_TILE // 2
    height, width, _ = image.shape
    outer = 4 * PIXELS_PER_TILE
    for y in range(max(0, centre_y - outer), min(height, centre_y + outer + 1)):
        for x in range(max(0, centre_x - outer), min(width, centre_x + outer + 1)):
            distance = math.hypot(x - centre_x, y - centre_y)
            if outer - 2 <= distance <= outer:
                image[y, x] = 255
            elif outer - 4 <= distance < outer - 2:
                image[y, x] = 0

    # Scale bar, 0 to the node limit, with the window limit marked
    height = image.shape[0]
    bar = np.zeros((height, 70, 3), np.uint8)
    levels = np.linspace(NODE_LIMIT_PCT, 0, height)[:, None].repeat(16, 1)
    bar[:, 6:22] = colour(levels)
    for value in (0.0, 1.0, 2.0, WINDOW_LIMIT_PCT, NODE_LIMIT_PCT):
        row = min(height - 11, max(0, round((1 - value / NODE_LIMIT_PCT) * (height - 1)) - 5))
        bar[round((1 - value / NODE_LIMIT_PCT) * (height - 1)), 22:27] = 255
        draw_text(bar, f"{value:g}%", 29, row)
    write_png(path, np.concatenate([image, bar], axis=1))


# Report

def print_run(run, found):
    print(f"IR drop of {run}: run {found['workload']}, mode {found['mode']}, corner {found['corner']}, "
          f"supply {found['supply']:.3f} V, drops scaled by {SCALE}")
    print(f"{'rail':<5} {'worst node':>10}  {'at (x, y) um':<16} {'limit':>6}  {'worst window':>12}  "
          f"{'window from (x, y) um':<22} {'limit':>6}  result")
    for result in found["rails"]:
        node_at = "({:.1f}, {:.1f})".format(*result["node_at"])
        window_at = "({:.0f}, {:.0f})".format(*result["window_at"])
        print(f"{result['rail']:<5} {result['node_pct']:>9.2f}%  {node_at:<16} {NODE_LIMIT_PCT:>5.1f}%  "
              f"{result['window_pct']:>11.2f}%  {window_at:<22} {WINDOW_LIMIT_PCT:>5.1f}%  "
              f"{'pass' if result['passed'] else 'FAIL'}")
    # The estimates are full-rate figures, so only the virus must reach them.
    # Under the sustained load a gated macro draws what its accesses cost.
    judged = found["label"] == "virus"
    print(f"{'macro':<16} {'count':>5}  {'least power':>11}  {'instance':<40} {'estimate':>8}  result")
    for cell, copies in found["macros"].items():
        least, name = min(copies)
        estimate = MACRO_ESTIMATES_MW[cell]
        verdict = ("pass" if least >= estimate else "FAIL") if judged else "not judged"
        print(f"{cell:<16} {len(copies):>5}  {least:>8.3f} mW  {name:<40} {estimate:>5.1f} mW  {verdict}")


def passed(found):
    macros_pass = all(min(copies)[0] >= MACRO_ESTIMATES_MW[cell] for cell, copies in found["macros"].items())
    return all(result["passed"] for result in found["rails"]) and (macros_pass or found["label"] != "virus")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/betanzos")
    parser.add_argument("pictures", type=Path, help="folder for the IR maps")
    parser.add_argument("label", choices=["sustained", "virus"], help="the workload of the run")
    parser.add_argument("--before", type=Path, help="an earlier run of the same workload, to compare with")
    args = parser.parse_args()

    try:
        found = analyse(args.run, args.label)
        before = analyse(args.before, args.label) if args.before else None
        args.pictures.mkdir(parents=True, exist_ok=True)
        for result in found["rails"]:
            draw_map(args.pictures / f"ir_{args.label}_{result['rail']}.png", result)
        for result in before["rails"] if before else []:
            draw_map(args.pictures / f"ir_{args.label}_{result['rail']}_before.png", result)
    except CannotRun as error:
        print(f"IR CHECK CANNOT RUN: {error}")
        return 2
    except OSError as error:
        print(f"IR CHECK CANNOT RUN: {error}")
        return 2

    print_run(args.run, found)
    print(f"windows: {WINDOW_UM} x {WINDOW_UM} um stepped by {STEP_UM} um, "
          f"each the mean of its {TILE_UM:g} um tiles that hold M1 or M2 rail nodes "
          f"({', '.join(str(result['windows']) + ' on ' + result['rail'] for result in found['rails'])})")
    if before:
        print()
        print(f"{'rail':<5} {'node before':>11} {'node after':>10} {'window before':>13} {'window after':>12}")
        for old, new in zip(before["rails"], found["rails"]):
            print(f"{new['rail']:<5} {old['node_pct']:>10.2f}% {new['node_pct']:>9.2f}% "
                  f"{old['window_pct']:>12.2f}% {new['window_pct']:>11.2f}%")
    print(f"maps in {args.pictures}")
    if passed(found):
        print("IR CHECK PASS")
        return 0
    print("IR CHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
