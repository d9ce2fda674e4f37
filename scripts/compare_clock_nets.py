#!/usr/bin/env python3
"""Check that every clock net of one DEF has the same pins and wiring in another."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_splice import read_section  # noqa: E402


def clock_nets(path):
    with open(path) as file:
        lines = file.readlines()
    _, _, nets = read_section(lines, "NETS")
    return {name: entry for name, entry in nets.items() if "+ USE CLOCK" in "".join(entry)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before = clock_nets(arguments.before)
    after = clock_nets(arguments.after)
    if not before:
        print(f"FAIL clock_wiring: no clock net in {arguments.before}")
        return 1
    changed = sorted(name for name in before if after.get(name) != before[name])
    added = sorted(set(after) - set(before))
    ok = not changed and not added
    print(("PASS" if ok else "FAIL") + f" clock_wiring: {len(before)} clock nets, {len(changed)} changed or missing "
          f"{changed[:5]}, {len(added)} new {added[:5]}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
