#!/usr/bin/env python3
"""Derives the outline and the channel widths from the synthesized cell area.

The die is 1.5 times as wide as high. Its size is chosen so that the
synthesized cells, with every flop as a scan flop, fill 66% of the rows that
the macros and their keep-outs leave. The rows are cut here as the tap step
cuts them. The east region takes the share of the lanes' cells that sits
beside the banks; its merge channel west of the banks is as narrow as tapped
rows allow (their end caps included), and the strip east of them takes the rest, for the FIFOs and
output registers. The west channel gets the rest of the width.
"""

import argparse
import math
import re
import sys

ASPECT = 1.5
UTILIZATION = 0.66
LANE_SHARE_EAST = 0.60
MARGIN = 1.08
SITE = 0.054
ROW = 0.27
COLUMN = (16.72, 84.0)
JOURNAL = (16.72, 42.0)
BANK = (33.25, 46.8)
ENDCAPS = 1.08


def settings(path):
    text = open(path).read()
    found = {}
    for name in ("pair_channel", "macro_halo_x", "macro_halo_y", "row_min_width"):
        match = re.search(rf"^set ::{name} (\S+)", text, re.M)
        if not match:
            sys.exit(f"{path} sets no {name}")
        found[name] = float(match.group(1))
    return found


def cell_areas(netlist, lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    total = 0.0
    lanes = 0.0
    queues = 0.0
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if not match or match.group(1).startswith("fakeram") or match.group(1) in ("module",):
            continue
        master = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", match.group(1))
        if master not in sizes:
            continue
        area = sizes[master]
        name = match.group(2)
        total += area
        if name.startswith("g_lane["):
            lanes += area
            if ".u_queue." in name or ".output_" in name:
                queues += area
    return total, lanes, queues


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def macro_boxes(core_width, core_height, west, east, channel):
    """Macros as (left, bottom, right, top) from the core's lower left corner."""
    column = snap_up(COLUMN[0], SITE)
    pair = 2 * column + round(channel / SITE) * SITE
    west = round(west / SITE) * SITE
    boxes = []
    for index in range(10):
        x = west + (index // 2) * pair + (index % 2) * column
        north_y = math.floor((core_height - COLUMN[1]) / ROW + 1e-6) * ROW
        boxes.append((x, north_y, x + COLUMN[0], north_y + COLUMN[1]))
        height = JOURNAL[1] if index == 3 else COLUMN[1]
        boxes.append((x, 0.0, x + COLUMN[0], height))
    field_right = west + 5 * pair - round(channel / SITE) * SITE
    bank_width = snap_up(BANK[0], SITE)
    bank_rows = math.ceil(BANK[1] / ROW - 1e-6)
    core_rows = round(core_height / ROW)
    bank_left = round(core_width / SITE) * SITE - round(east / SITE) * SITE - 2 * bank_width
    bottom_row = (core_rows - 3 * bank_rows) // 2
    for offset in (0, 1):
        for row in range(3):
            y = (bottom_row + row * bank_rows) * ROW
            x = bank_left + offset * bank_width
            boxes.append((x, y, x + BANK[0], y + BANK[1]))
    return boxes, field_right, bank_left


def row_area(core_width, core_height, boxes, plan):
    halo_x, halo_y, minimum = plan["macro_halo_x"], plan["macro_halo_y"], plan["row_min_width"]
    area = 0.0
    for row in range(int(round(core_height / ROW))):
        low, high = row * ROW, (row + 1) * ROW
        cuts = sorted((b[0] - halo_x, b[2] + halo_x) for b in boxes
                      if low < b[3] + halo_y - 1e-6 and high > b[1] - halo_y + 1e-6)
        start = 0.0
        for left, right in cuts + [(core_width, core_width)]:
            if left - start >= minimum:
                area += (left - start) * ROW
            start = max(start, right)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", default="flow/floorplan.tcl")
    args = parser.parse_args()

    plan = settings(args.plan)
    total, lanes, queues = cell_areas(args.netlist, args.lef)
    needed = total / UTILIZATION
    channel = plan["pair_channel"]
    field_width = 5 * (2 * snap_up(COLUMN[0], SITE) + channel) - channel
    bank_block = 2 * snap_up(BANK[0], SITE)

    # Of the outlines whose channels are all wide enough for tapped rows, the
    # one whose rows the cells fill nearest the planned utilization is taken
    best = None
    minimum = plan["row_min_width"] + ENDCAPS
    for step in range(int((250.0 - 150.0) / ROW)):
        height = 150.0 + step * ROW
        core_height = round((height - 2 * MARGIN) / ROW) * ROW
        core_width = round((ASPECT * height - 2 * MARGIN) / SITE) * SITE
        spare = core_width - field_width - bank_block
        banks_free = bank_block * (core_height - 3 * BANK[1] - 2 * plan["macro_halo_y"])
        east = (LANE_SHARE_EAST * lanes / UTILIZATION - banks_free) / core_height + 3 * plan["macro_halo_x"]
        merge = max(minimum + 2 * plan["macro_halo_x"], east - queues / UTILIZATION / core_height)
        east_strip = max(minimum + plan["macro_halo_x"], east - merge)
        west = spare - merge - east_strip
        if west < minimum + plan["macro_halo_x"]:
            continue
        boxes, _, _ = macro_boxes(core_width, core_height, west, east_strip, channel)
        rows = row_area(core_width, core_height, boxes, plan)
        if best is None or abs(total / rows - UTILIZATION) < abs(total / best[0] - UTILIZATION):
            best = (rows, core_width, core_height, west, merge, east_strip)
    if best is None:
        print("no outline leaves every channel wide enough for tapped rows")
        return 1
    rows, core_width, core_height, west, merge, east_strip = best
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN

    print(f"synthesized cells with scan flops: {total:.0f} um2, lanes {lanes:.0f} um2, FIFOs and outputs {queues:.0f} um2")
    print(f"rows needed at {100 * UTILIZATION:.0f}%: {needed:.0f} um2; rows of this outline: {rows:.0f} um2 "
          f"({100 * total / rows:.1f}%)")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {MARGIN} {MARGIN} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}")
    print(f"set ::west_channel {round(west / SITE) * SITE:.2f}")
    print(f"set ::east_strip {round(east_strip / SITE) * SITE:.2f}")
    print(f"merge channel {merge:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
