#!/usr/bin/env python3
"""Largest change of each pin's timing arcs between two Liberty models of one block."""

import argparse
import re
import sys


def read_arcs(path):
    """Every table of every timing group, by pin, related pin, timing type and table name."""
    with open(path) as file:
        text = file.read()
    arcs = {}
    for pin_match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                sys.exit(f"FAIL liberty_delta: unbalanced braces in pin {pin} of {path}")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\s*\n\s*(?=timing\(\)|\}|$)", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            for table in re.finditer(r"(\w+)\(\w*\)\s*\{[^{}]*?values\(((?:[^()])*)\)", group, re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(2))]
                if not numbers:
                    sys.exit(f"FAIL liberty_delta: empty table {table.group(1)} of pin {pin} in {path}")
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", table.group(1))
                arcs[key] = numbers
    if not arcs:
        sys.exit(f"FAIL liberty_delta: no timing table in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", help="TSV of the largest change of each pin and kind")
    arguments = parser.parse_args()

    before = read_arcs(arguments.before)
    after = read_arcs(arguments.after)
    missing = sorted(set(before) ^ set(after))
    changes = {}
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            missing.append(key)
            continue
        change = max((new - old for old, new in zip(before[key], after[key])), key=abs)
        pin, related, kind, _ = key
        slot = (pin, related, kind)
        if slot not in changes or abs(change) > abs(changes[slot]):
            changes[slot] = change
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("pin\trelated\tkind\tchange_ps\n")
            for (pin, related, kind), change in sorted(changes.items()):
                file.write(f"{pin}\t{related}\t{kind}\t{change:.2f}\n")

    by_kind = {}
    for (pin, related, kind), change in sorted(changes.items()):
        if kind not in by_kind or abs(change) > abs(by_kind[kind][0]):
            by_kind[kind] = (change, pin)
    summary = ", ".join(f"{kind} {change:+.2f} ps at {pin}" for kind, (change, pin) in sorted(by_kind.items()))
    ok = not missing
    print(("PASS" if ok else "FAIL") + f" liberty_delta {arguments.corner}: {len(changes)} arcs compared, "
          f"{len(missing)} in one model only; largest change by kind: {summary}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
