#!/usr/bin/env python3
"""Counts the distinct DRC windows that sign-off runs judged.

Each argument is a sign-off run folder with a drc/ folder of window*.gds
files, or of the same files compressed (window*.gds.gz), as kept for the
record to save disk. A window's GDS holds a horizontal and a vertical strip of the layers
that cross it (rails and straps); their overlap places the window in the
die's 30 x 20 grid. The same window drawn twice gives two distinct files,
since each carries its write time, so files are not counted.

With --def FILE (the layout's DEF; macro sizes from the kit's LEFs under
$FLOW_HOME), the judged windows are also counted by how much of each lies
over a macro: none of it, part or all. A window wholly
over a macro holds only the grid's straps and the macro's pins, since the
macros have no layout of their own.

Needs the klayout module ($PYTHON_EXE). Exit 0 when every file was placed,
2 when a file or folder cannot be read or placed.
"""

import glob
import os
import re
import sys

import klayout.db as db

DIE = (295.056, 196.83)
GRID = (30, 20)


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = ys = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.height() > 150 and box.width() < 20:
            xs = (box.left + box.right) / 2
        if box.width() > 150 and box.height() < 20:
            ys = (box.bottom + box.top) / 2
    if xs is None or ys is None:
        return None
    return (round(xs / (DIE[0] / GRID[0]) - 0.5), round(ys / (DIE[1] / GRID[1]) - 0.5))


def macro_boxes(def_path):
    """Macro outlines in um from a DEF's components, with the sizes from the
    kit's macro LEFs under $FLOW_HOME/platforms/asap7/lef."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, boxes = {}, []
    pattern = r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text):
        if master not in sizes:
            lef = open(os.path.join(lef_dir, f"{master}.lef")).read()
            sizes[master] = tuple(map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef).groups()))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append((left, bottom, left + width, bottom + height))
    return boxes


def coverage(boxes, column, row):
    width, height = DIE[0] / GRID[0], DIE[1] / GRID[1]
    left, bottom = column * width, row * height
    area = 0.0
    for x0, y0, x1, y1 in boxes:
        dx = min(left + width, x1) - max(left, x0)
        dy = min(bottom + height, y1) - max(bottom, y0)
        if dx > 0 and dy > 0:
            area += dx * dy
    share = area / (width * height)
    return "all" if share > 0.999 else ("part" if share > 0 else "none")


def main():
    arguments = sys.argv[1:]
    def_path = None
    if "--def" in arguments:
        index = arguments.index("--def")
        if index + 1 >= len(arguments):
            print("DRC WINDOWS CANNOT RUN: --def needs a file")
            return 2
        def_path = arguments[index + 1]
        del arguments[index:index + 2]
    if not arguments:
        print(__doc__)
        return 2
    windows = set()
    files = 0
    for folder in arguments:
        paths = sorted(glob.glob(f"{folder}/drc/window*.gds") + glob.glob(f"{folder}/drc/window*.gds.gz"))
        if not paths:
            print(f"DRC WINDOWS CANNOT RUN: no window files in {folder}/drc")
            return 2
        placed = set()
        for path in paths:
            key = place(path)
            if key is None:
                print(f"DRC WINDOWS CANNOT RUN: {path} has no strips to place it by")
                return 2
            placed.add(key)
        files += len(paths)
        windows |= placed
        print(f"{folder}: {len(paths)} files, {len(placed)} windows, {len(windows)} so far")
    print(f"{len(windows)} of {GRID[0] * GRID[1]} windows judged, from {files} window files")
    if def_path:
        try:
            boxes = macro_boxes(def_path)
        except Exception as error:
            print(f"DRC WINDOWS CANNOT RUN: {def_path}: {error}")
            return 2
        if not boxes:
            print(f"DRC WINDOWS CANNOT RUN: no macro in {def_path}")
            return 2
        counts = {}
        for column in range(GRID[0]):
            for row in range(GRID[1]):
                kind = coverage(boxes, column, row)
                judged, total = counts.get(kind, (0, 0))
                counts[kind] = (judged + ((column, row) in windows), total + 1)
        for kind in ("none", "part", "all"):
            judged, total = counts.get(kind, (0, 0))
            print(f"windows with {kind} of their area over a macro: {judged} of {total} judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
