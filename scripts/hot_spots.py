#!/usr/bin/env python3
"""Finds the IR hot spots of a sign-off run and writes them as regions for the layout flow.

Exit 0 when the run was read, 2 when it cannot be.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import ir_check  # noqa: E402
import power_sources  # noqa: E402

# A node is hot above the 2.0% at virus power that the grid was sized for,
# and a window above 80% of its limit, both at 1.25 times the virus power.
NODE_HOT_PCT = 2.0 * ir_check.SCALE
WINDOW_HOT_PCT = 0.8 * ir_check.WINDOW_LIMIT_PCT
CLUSTER_UM = 5.0
MARGIN_UM = 5.0
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|useful_skew_)|u_icg$")


def nodes_of(run, rail, supply):
    names, xs, ys, drops, on_rails = ir_check.read_nodes(run / "ir" / f"{rail}.voltage.csv", rail, supply)
    return names, xs, ys, 100.0 * ir_check.SCALE * drops / supply, on_rails


def hot_windows(result, die, threshold=WINDOW_HOT_PCT):
    """Windows above a threshold, the hot one by default, as boxes in um with
    their means."""
    tile_map = result["map"]
    rows, columns = tile_map.shape
    size = round(ir_check.WINDOW_UM / ir_check.TILE_UM)
    step = round(ir_check.STEP_UM / ir_check.TILE_UM)
    occupied = ~np.isnan(tile_map)
    sums = np.pad(np.cumsum(np.cumsum(np.nan_to_num(tile_map), 0), 1), ((1, 0), (1, 0)))
    counts = np.pad(np.cumsum(np.cumsum(occupied, 0), 1), ((1, 0), (1, 0)))
    found = []
    for y0 in ir_check.window_starts(rows, size, step):
        for x0 in ir_check.window_starts(columns, size, step):
            y1, x1 = y0 + size, x0 + size
            inside = counts[y1, x1] - counts[y0, x1] - counts[y1, x0] + counts[y0, x0]
            if not inside:
                continue
            mean = (sums[y1, x1] - sums[y0, x1] - sums[y1, x0] + sums[y0, x0]) / inside
            if mean > threshold:
                left, bottom = die[0] + x0 * ir_check.TILE_UM, die[1] + y0 * ir_check.TILE_UM
                found.append((mean, (left, bottom, left + ir_check.WINDOW_UM, bottom + ir_check.WINDOW_UM)))
    return found


def clusters(points):
    """Groups points closer than CLUSTER_UM, by single linkage."""
    groups = []
    for point in points:
        joined = [group for group in groups
                  if any(math.dist(point[:2], other[:2]) <= CLUSTER_UM for other in group)]
        merged = [point]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return groups


def nearest_bump(rail, x, y, die):
    best = math.inf
    for i in range(int((die[2] - die[0]) // power_sources.PITCH) + 1):
        for j in range(int((die[3] - die[1]) // power_sources.PITCH) + 1):
            bump_x = die[0] + power_sources.OFFSET + power_sources.PITCH * i
            bump_y = die[1] + power_sources.OFFSET + power_sources.PITCH * j
            if bump_x > die[2] or bump_y > die[3]:
                continue
            if ("VDD" if (i + j) % 2 == 0 else "VSS") == rail:
                best = min(best, math.hypot(bump_x - x, bump_y - y))
    return best


def find_regions(run, margin=0.0):
    supply = ir_check.read_supply(run)
    die = ir_check.read_die(run)
    macros = {name.replace("\\", "") for copies in ir_check.read_macro_power(run).values() for _, name in copies}
    regions, summary = [], []
    for rail in ir_check.RAILS:
        names, xs, ys, percent, on_rails = nodes_of(run, rail, supply)
        result = ir_check.analyse_rail(run, rail, supply, die)
        windows = hot_windows(result, die, WINDOW_HOT_PCT - margin)
        hot = np.flatnonzero(percent > NODE_HOT_PCT)
        summary.append((rail, result, int(len(hot)), sum(mean > WINDOW_HOT_PCT for mean, _ in windows)))

        # Node hot spots: clusters of hot nodes, with a margin
        for group in clusters([(xs[k], ys[k], k) for k in hot]):
            members = [k for _, _, k in group]
            left = max(die[0], min(xs[members]) - MARGIN_UM)
            bottom = max(die[1], min(ys[members]) - MARGIN_UM)
            right = min(die[2], max(xs[members]) + MARGIN_UM)
            top = min(die[3], max(ys[members]) + MARGIN_UM)
            regions.append({"rail": rail, "kind": "node", "box": (left, bottom, right, top), "instance": "",
                            "drop": float(percent[members].max()), "count": len(members)})

        # Window hot spots, and with a margin the windows just under the
        # threshold: the macro whose node leads the window, or the window
        for mean, box in windows:
            inside = np.flatnonzero(on_rails & (xs >= box[0]) & (xs < box[2]) & (ys >= box[1]) & (ys < box[3]))
            leader = inside[np.argmax(percent[inside])]
            instance = names[leader] if names[leader] in macros else ""
            same = [region for region in regions if region["kind"] == "window" and region["rail"] == rail
                    and (region["instance"] == instance if instance else
                         not region["instance"] and box[0] < region["box"][2] and region["box"][0] < box[2]
                         and box[1] < region["box"][3] and region["box"][1] < box[3])]
            if same:
                region = same[0]
                region["count"] += 1
                region["drop"] = max(region["drop"], float(mean))
                if not instance:
                    region["box"] = (min(region["box"][0], box[0]), min(region["box"][1], box[1]),
                                     max(region["box"][2], box[2]), max(region["box"][3], box[3]))
                continue
            regions.append({"rail": rail, "kind": "window", "box": box, "instance": instance,
                            "drop": float(mean), "count": 1, "node": (float(xs[leader]), float(ys[leader]))})
    return supply, die, regions, summary


def clock_cells(run, supply, box):
    found = set()
    for rail in ir_check.RAILS:
        names, xs, ys, _, _ = nodes_of(run, rail, supply)
        for index in np.flatnonzero((xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])):
            if CLOCK_CELL.search(names[index]):
                found.add(names[index])
    return sorted(found)


def read_regions(path):
    regions = []
    strapped = set()
    for line in path.read_text().splitlines():
        match = re.match(r"\s*\{(\S+) (VDD|VSS) (node|window) (\S+) (\S+) (\S+) (\S+) \{(\S*)\}\}", line)
        if match:
            name, rail, kind, *box, instance = match.groups()
            regions.append({"name": name, "rail": rail, "kind": kind, "box": tuple(map(float, box)),
                            "instance": instance})
        match = re.match(r"\s*set hot_spot_strap_regions \{(.*)\}", line)
        if match:
            strapped.update(match.group(1).split())
    if not regions:
        raise ir_check.CannotRun(f"{path} holds no region")
    for region in regions:
        region["strap"] = region["name"] in strapped
    return regions


def write_regions(path, source, regions, found):
    lines = [
        f"# Hot-spot regions, written by scripts/hot_spots.py from the IR results of {source}.",
        "# name, rail, kind, box in um (x and y low, x and y high), and the macro whose",
        "# outline replaces the box",
        "set hot_spot_regions {",
    ]
    for region in regions:
        box = " ".join(f"{value:.3f}" for value in region["box"])
        lines.append(f"    {{{region['name']} {region['rail']} {region['kind']} {box} {{{region['instance']}}}}}")
    lines.append("}")
    lines.append("# Regions that get extra straps: those found on this run and those kept from")
    lines.append("# an earlier run on the same grid. Regions kept from an earlier grid keep only")
    lines.append("# the clock-cell rule")
    lines.append("set hot_spot_strap_regions {" + " ".join(region["name"] for region in found) + "}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with an IR analysis")
    parser.add_argument("--write", type=Path, help="write the regions found as a Tcl list for the layout flow")
    parser.add_argument("--source", help="the run's name for the written file's header")
    parser.add_argument("--regions", type=Path, help="count clock cells inside the regions of an earlier run")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also give regions to windows within this many percent under the hot threshold")
    parser.add_argument("--keep", action="store_true",
                        help="with --write and --regions, write the earlier regions too, after the new ones; "
                             "those with straps keep them")
    args = parser.parse_args()
    try:
        supply, die, regions, summary = find_regions(args.run, args.margin)
        for index, region in enumerate(regions, 1):
            region["name"] = f"{region['rail'].lower()}_{region['kind']}_{index}"
        given = read_regions(args.regions) if args.regions else []
        for region in regions + given:
            region["clock"] = clock_cells(args.run, supply, region["box"])
    except ir_check.CannotRun as error:
        print(f"HOT SPOTS CANNOT RUN: {error}")
        return 2

    print(f"IR hot spots of {args.run}: nodes above {NODE_HOT_PCT:.2f}%, windows above {WINDOW_HOT_PCT:.2f}%, "
          f"at {ir_check.SCALE} times the run's power")
    print(f"{'rail':<5} {'worst node':>10}  {'at (x, y) um':<16} {'worst window':>12}  {'from (x, y) um':<15} "
          f"{'hot nodes':>9} {'hot windows':>11}")
    for rail, result, nodes, windows in summary:
        node_at = "({:.1f}, {:.1f})".format(*result["node_at"])
        window_at = "({:.0f}, {:.0f})".format(*result["window_at"])
        print(f"{rail:<5} {result['node_pct']:>9.2f}%  {node_at:<16} {result['window_pct']:>11.2f}%  "
              f"{window_at:<15} {nodes:>9} {windows:>11}")
    print()
    print(f"{'region':<16} {'rail':<5} {'kind':<7} {'worst':>6} {'count':>5} {'box (um)':<32} "
          f"{'area um2':>8} {'bump um':>7}  macro, clock cells")
    for region in regions:
        box = region["box"]
        centre = region.get("node") or ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area = (box[2] - box[0]) * (box[3] - box[1])
        described = ", ".join(filter(None, [region["instance"]] + region["clock"])) or "-"
        box_text = "({:.1f}, {:.1f}) ({:.1f}, {:.1f})".format(*box)
        print(f"{region['name']:<16} {region['rail']:<5} {region['kind']:<7} {region['drop']:>5.2f}% "
              f"{region['count']:>5} {box_text:<32} {area:>8.0f} {nearest_bump(region['rail'], *centre, die):>7.1f}  "
              f"{described}")
    if args.margin:
        print(f"regions include windows above {WINDOW_HOT_PCT - args.margin:.2f}% (a margin of {args.margin:.2f}%)")
    if not regions:
        print("no hot spot")
    if args.regions:
        print()
        print(f"clock cells inside the regions of {args.regions}:")
        for region in given:
            print(f"{region['name']:<16} {len(region['clock']):>3}  {' '.join(region['clock']) or '-'}")
    if args.write:
        written = list(regions)
        strapped = list(regions)
        if args.keep:
            names = {region["name"] for region in regions}
            for region in given:
                kept = dict(region)
                while kept["name"] in names:
                    kept["name"] += "_kept"
                names.add(kept["name"])
                written.append(kept)
                if kept["strap"]:
                    strapped.append(kept)
        write_regions(args.write, args.source or args.run, written, strapped)
        print(f"regions written to {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
