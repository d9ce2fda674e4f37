#!/usr/bin/env python3
"""Change of each port's timing arcs between two Liberty models of one block, at one slew and load."""

import argparse
import bisect
import re
import sys


def fail(message):
    sys.exit(f"FAIL liberty_compare: {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            fail("unbalanced braces")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def read_model(path):
    with open(path) as file:
        text = file.read()

    templates = {"scalar": ([], [[0.0]])}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [numbers(found) for found in re.findall(r"index_\d\(\"([^\"]*)\"\)", body)]
        templates[match.group(1)] = (variables, indexes)

    arcs = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        pin = match.group(1)
        body = text[match.end():block_end(text, match.end())]
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            for table in re.finditer(r"(\w+)\((\w*)\)\s*\{([^{}]*)\}", group):
                name, template, content = table.groups()
                values = re.search(r"values\(((?:[^()])*)\)", content)
                if values is None:
                    continue
                if template not in templates:
                    fail(f"table {name} of pin {pin} in {path} names no known template")
                variables, indexes = templates[template]
                indexes = [numbers(found) for found in re.findall(r"index_\d\(\"([^\"]*)\"\)", content)] or indexes
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", name)
                arcs[key] = (variables, indexes, numbers(values.group(1)))
    if not arcs:
        fail(f"no timing table in {path}")
    return arcs


def linear(axis, point):
    """Segment and weight for a point on an axis, extrapolated beyond its ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, slew, load):
    variables, indexes, values = table
    point = [load if "capacitance" in variable else slew for variable in variables] or [0.0]
    if len(indexes) == 1 or (len(indexes) == 2 and len(values) == len(indexes[0])):
        low, high, weight = linear(indexes[0], point[0])
        return values[low] + weight * (values[high] - values[low])
    columns = len(indexes[1])
    if len(values) != len(indexes[0]) * columns:
        fail(f"table of {len(values)} values against indexes of {len(indexes[0])} by {columns}")
    row_low, row_high, row_weight = linear(indexes[0], point[0])
    column_low, column_high, column_weight = linear(indexes[1], point[1])

    def at(row):
        first = values[row * columns + column_low]
        second = values[row * columns + column_high]
        return first + column_weight * (second - first)

    return at(row_low) + row_weight * (at(row_high) - at(row_low))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--slew", type=float, default=20.0, help="every transition, ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load, fF")
    parser.add_argument("--out", help="TSV of the change of each pin, related pin and kind")
    arguments = parser.parse_args()

    before = read_model(arguments.before)
    after = read_model(arguments.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        pin, related, kind, name = missing[0]
        fail(f"{len(missing)} tables in one model only, first {name} of {kind} {related} -> {pin}")

    changes = {}
    for key in sorted(before):
        delta = lookup(after[key], arguments.slew, arguments.load) - lookup(before[key], arguments.slew, arguments.load)
        pin, related, kind, _ = key
        slot = (pin, related, kind)
        low, high = changes.get(slot, (delta, delta))
        changes[slot] = (min(low, delta), max(high, delta))

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("pin\trelated\tkind\tleast_ps\tmost_ps\n")
            for (pin, related, kind), (low, high) in sorted(changes.items()):
                file.write(f"{pin}\t{related}\t{kind}\t{low:.2f}\t{high:.2f}\n")

    by_kind = {}
    for (pin, related, kind), (low, high) in changes.items():
        least, most = by_kind.get(kind, (low, high))
        by_kind[kind] = (min(least, low), max(most, high))
    print(f"PASS liberty_compare {arguments.corner}: {len(changes)} arcs compared at {arguments.slew:g} ps and {arguments.load:g} fF")
    for kind, (low, high) in sorted(by_kind.items()):
        print(f"  {kind:22s} {low:+8.2f} to {high:+8.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
