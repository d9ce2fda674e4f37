#!/usr/bin/env python3
"""Compare the clock arrivals of two layouts: the earliest and latest, and every register's."""

import argparse
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, value = fields
                arrivals[pin] = float(value)
            except ValueError:
                sys.exit(f"FAIL clock_arrivals: unparsed line {number} of {path}: {line.rstrip()}")
    if not arrivals:
        sys.exit(f"FAIL clock_arrivals: {path} has no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--max-ps", type=float, required=True, help="largest change of the earliest and of the latest arrival")
    arguments = parser.parse_args()

    before = read_arrivals(arguments.before)
    after = read_arrivals(arguments.after)
    missing = sorted(set(before) ^ set(after))
    common = set(before) & set(after)
    changes = sorted(((after[pin] - before[pin], pin) for pin in common), key=lambda item: abs(item[0]))
    worst, worst_pin = changes[-1] if changes else (0.0, "none")

    # The earliest and latest arrivals bound the window that the top's
    # registers must sit in, so they carry the limit. A register's own
    # change moves only paths inside the tile, which its timing covers.
    first = min(after.values()) - min(before.values())
    last = max(after.values()) - max(before.values())
    text = (f"{arguments.corner}: earliest arrival {min(before.values()):.1f} -> {min(after.values()):.1f} ps, "
            f"latest {max(before.values()):.1f} -> {max(after.values()):.1f} ps; {len(common)} registers, "
            f"{sum(1 for change, _ in changes if abs(change) > 1.0)} changed by over 1 ps, largest {worst:+.2f} ps "
            f"at {worst_pin}; {len(missing)} registers in one layout only (limit {arguments.max_ps} ps on the earliest and latest)")
    ok = bool(common) and not missing and abs(first) <= arguments.max_ps and abs(last) <= arguments.max_ps
    print(("PASS" if ok else "FAIL") + " clock_arrivals " + text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
