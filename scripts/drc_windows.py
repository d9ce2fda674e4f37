"""Which windows of a die the sign-off DRC draws checked.

The drc check of the sign-off command cuts the die into windows of about
10 um (ceil(width / 10) columns by ceil(height / 10) rows of equal size) and
runs the deck on a sample of them, each from a GDS clipped to the window and
a small halo. This script reads the window GDS files of one or more drc
output folders, places each window by the centre of the cut shapes (V1 to
V4) that it holds, and counts the distinct windows per folder and over all
of them, and names each window that no file was placed in.

A window whose cuts fill only part of it can be placed in the neighbouring
window, so the counts are a lower bound. A window GDS without any cut shape
can't be placed: the script then fails, as it does on a folder without
window files.

The die's size is that of the boundary shape (layer 235/0) of the first
window GDS, unless --width and --height give it.

Run with a Python that has the klayout module:
    python3 scripts/drc_windows.py DIR...
"""
import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

CUT_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]
BOUNDARY_LAYER = (235, 0)


def die_size(path):
    layout = db.Layout()
    layout.read(str(path))
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is None:
        return None
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    if region.is_empty():
        return None
    box = region.bbox().to_dtype(layout.dbu)
    return box.width(), box.height()


def window_files(folder):
    return sorted(pathlib.Path(folder).glob("window*.gds"),
                  key=lambda p: int(re.sub(r"\D", "", p.stem) or 0))


def window_of(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.Box()
    for layer, datatype in CUT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox()
    if box.empty():
        return None
    centre = box.to_dtype(layout.dbu).center()
    column = min(columns - 1, max(0, int(math.floor(centre.x / pitch_x))))
    row = min(rows - 1, max(0, int(math.floor(centre.y / pitch_y))))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--height", type=float, help="die height in um")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("folders", nargs="+", help="drc output folders with window*.gds")
    args = parser.parse_args()

    width, height = args.width, args.height
    if width is None or height is None:
        first = next((f for folder in args.folders for f in window_files(folder)), None)
        size = die_size(first) if first else None
        if size is None:
            print("FAIL drc_windows: no boundary shape to size the die, and no --width and --height")
            return 1
        width, height = size
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    pitch_x = width / columns
    pitch_y = height / rows
    union = set()
    failed = False
    for folder in args.folders:
        files = window_files(folder)
        if not files:
            print(f"FAIL drc_windows: no window GDS in {folder}")
            failed = True
            continue
        seen = set()
        unplaced = []
        for path in files:
            window = window_of(path, pitch_x, pitch_y, columns, rows)
            if window is None:
                unplaced.append(path.name)
            else:
                seen.add(window)
        union |= seen
        print(f"{folder}: {len(files)} window files, {len(seen)} distinct windows placed")
        if unplaced:
            print(f"FAIL drc_windows: {folder}: no cut shape in {', '.join(unplaced[:10])}")
            failed = True
    total = columns * rows
    print(f"all folders: {len(union)} of {total} windows ({columns} x {rows} on a die of "
          f"{width:.3f} x {height:.3f} um), a lower bound")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    for column, row in missing:
        print(f"not placed: column {column}, row {row}, x {column * pitch_x:.2f} to {(column + 1) * pitch_x:.2f} um, "
              f"y {row * pitch_y:.2f} to {(row + 1) * pitch_y:.2f} um")
    if failed:
        return 1
    print(f"PASS drc_windows: {len(union)} of {total} windows placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
