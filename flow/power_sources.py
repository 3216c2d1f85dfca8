#!/usr/bin/env python3
"""Writes the bump feed points of the power grid into the sign-off configuration.

Bumps stand at x = 25 + 50i and y = 25 + 50j um from the die's lower left
corner, VDD where i + j is even and VSS where it is odd. Each bump's 16 um
landing feeds the M9 straps of its own rail that run through it, at three
points a strap.
"""

import argparse
import re
import sys

PITCH = 50.0
OFFSET = 25.0
LANDING = 16.0
POINTS = (-6.0, 0.0, 6.0)


def read_grid(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"{path} has no SPECIALNETS")
    straps = {"VDD": [], "VSS": []}
    for statement in special.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", statement):
            x1 = x0 if x1 == "*" else x1
            if x0 != x1 or int(width) == 0:
                continue
            straps[name.group(1)].append((int(x0) / units, int(width) / units,
                                          min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    for net, found in straps.items():
        if not found:
            sys.exit(f"{path} has no M9 straps on {net}")
    return die, straps


def feed_points(die, straps):
    left, bottom, right, top = die
    points = {"VDD": [], "VSS": []}
    i = 0
    while left + OFFSET + PITCH * i < right:
        j = 0
        while bottom + OFFSET + PITCH * j < top:
            x = left + OFFSET + PITCH * i
            y = bottom + OFFSET + PITCH * j
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            found = 0
            for centre, width, low, high in straps[net]:
                if abs(centre - x) <= LANDING / 2 - width / 2:
                    for step in POINTS:
                        if low <= y + step <= high:
                            points[net].append((centre, y + step))
                            found += 1
            if not found:
                sys.exit(f"no {net} strap runs through the landing of bump ({i}, {j}) at ({x}, {y})")
            j += 1
        i += 1
    return points


def block(points, source):
    lines = [
        "[power]",
        f"# Bump feed points, written by flow/power_sources.py from {source}.",
        "# VDD bumps stand where i + j is even and VSS bumps where it is odd. The",
        "# points lie on the M9 straps of the bump's own rail inside its landing.",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["M9", {x:.3f}, {y:.3f}],' for x, y in points[net])
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="a DEF with the power grid")
    parser.add_argument("--update", metavar="TOML", help="replace the [power] table of this file")
    args = parser.parse_args()

    die, straps = read_grid(args.def_file)
    text = block(feed_points(die, straps), "the die and the M9 straps of a DEF")
    if not args.update:
        sys.stdout.write(text)
        return
    config = open(args.update).read()
    table = re.compile(r"^\[power\]\n.*?(?=^\[|\Z)", re.S | re.M)
    config = table.sub(lambda _: text + "\n", config) if table.search(config) else config.rstrip("\n") + "\n\n" + text
    open(args.update, "w").write(config)


if __name__ == "__main__":
    main()
