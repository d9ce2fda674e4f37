#!/usr/bin/env python3
"""Compare the top registers' margins inside the tile flop window of two layouts."""

import argparse
import sys


def read_window(path):
    window = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("tile_flops", "top_registers"):
                raise SystemExit(f"window margins: unparsed line in {path}: {line.rstrip()}")
            window[fields[0]] = (float(fields[2]), float(fields[3]))
    if len(window) != 2:
        raise SystemExit(f"window margins: {path} lacks the tile or the top line")
    tile_early, tile_late = window["tile_flops"]
    top_early, top_late = window["top_registers"]
    return top_early - tile_early, tile_late - top_late


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit-ps", type=float, required=True, help="largest move of either margin")
    arguments = parser.parse_args()

    before = read_window(arguments.before)
    after = read_window(arguments.after)
    failed = False
    for end, old, new in zip(("early", "late"), before, after):
        moved = new - old
        ok = new >= 0.0 and abs(moved) <= arguments.limit_ps
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} window_margin {arguments.corner} {end}: {old:.2f} ps before, "
              f"{new:.2f} ps after, moved {moved:+.2f} ps (limit {arguments.limit_ps:.1f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
