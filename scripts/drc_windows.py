#!/usr/bin/env python3
"""Counts the distinct DRC windows that sign-off runs judged.

Each argument is a sign-off run folder with a drc/ folder of window*.gds
files. A window's GDS holds a horizontal and a vertical strip of the layers
that cross it (rails and straps); their overlap places the window in the
die's 30 x 20 grid. The same window drawn twice gives two distinct files,
since each carries its write time, so files are not counted.

Needs the klayout module ($PYTHON_EXE). Exit 0 when every file was placed,
2 when a file or folder cannot be read or placed.
"""

import glob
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


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    windows = set()
    files = 0
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
