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


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, value = fields
                arrivals[pin] = float(value)
            except ValueError:
                raise SystemExit(f"window margins: unparsed line {number} of {path}: {line.rstrip()}")
    if not arrivals:
        raise SystemExit(f"window margins: {path} has no arrival")
    return arrivals


def compare_registers(before_path, after_path, corner, limit):
    """Every top register's own clock arrival, before and after."""
    before = read_arrivals(before_path)
    after = read_arrivals(after_path)
    missing = sorted(set(before) ^ set(after))
    changes = sorted((after[pin] - before[pin], pin) for pin in set(before) & set(after))
    worst, worst_pin = max(changes, key=lambda item: abs(item[0])) if changes else (0.0, "none")
    moved = sum(1 for change, _ in changes if abs(change) > 0.1)
    ok = bool(changes) and not missing and abs(worst) <= limit
    print(f"{'PASS' if ok else 'FAIL'} register_arrivals {corner}: {len(changes)} top registers, {moved} moved by "
          f"over 0.1 ps, largest {worst:+.2f} ps at {worst_pin}, {len(missing)} in one layout only "
          f"(limit {limit:.1f})")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit-ps", type=float, required=True, help="largest move of either margin or any register")
    parser.add_argument("--arrivals-before", help="top register arrivals of the first layout")
    parser.add_argument("--arrivals-after", help="top register arrivals of the second layout")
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
    if arguments.arrivals_before or arguments.arrivals_after:
        if not (arguments.arrivals_before and arguments.arrivals_after):
            raise SystemExit("window margins: give both arrival files")
        failed |= not compare_registers(arguments.arrivals_before, arguments.arrivals_after, arguments.corner,
                                        arguments.limit_ps)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
