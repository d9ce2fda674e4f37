#!/usr/bin/env python3
"""Take the named nets, with their routing, from one DEF into another."""

import argparse
import sys


def read_section(lines, keyword):
    """Header line, END line and each entry's lines by name, of NETS or SPECIALNETS."""
    start = next(index for index, line in enumerate(lines) if line.startswith(keyword + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + keyword))
    entries = {}
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in entries:
                raise SystemExit(f"def_splice: net {current} appears twice in {keyword}")
            entries[current] = []
        if current is None:
            raise SystemExit(f"def_splice: unparsed line in {keyword}: {line.rstrip()}")
        entries[current].append(line)
    return start, end, entries


def connections(entry):
    """The net's pins, as written ahead of its routing."""
    text = " ".join(line.strip() for line in entry)
    return sorted(text.split(" + ")[0].split("(")[1:])


def write_section(file, keyword, entries):
    file.write(f"{keyword} {len(entries)} ;\n")
    for lines in entries.values():
        file.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF that receives the nets")
    parser.add_argument("--donor", required=True, help="DEF whose regular nets are taken")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    with open(arguments.base) as file:
        base = file.readlines()
    with open(arguments.donor) as file:
        donor = file.readlines()

    special_start, special_end, special = read_section(base, "SPECIALNETS")
    nets_start, nets_end, nets = read_section(base, "NETS")
    _, _, donor_nets = read_section(donor, "NETS")
    if special_start > nets_start:
        raise SystemExit("def_splice: SPECIALNETS must come ahead of NETS")

    # A net held as special wiring in the base leaves SPECIALNETS and joins
    # NETS with the donor's pins and routing. The special copy lists no pins,
    # so only regular nets are compared.
    problems = []
    for name in names:
        held = special.pop(name, None)
        entry = held if held is not None else nets.get(name)
        if entry is None:
            problems.append(f"net {name} is not in {arguments.base}")
        elif name not in donor_nets:
            problems.append(f"net {name} is not among the nets of {arguments.donor}")
        elif held is None and connections(entry) != connections(donor_nets[name]):
            problems.append(f"net {name} connects other pins in {arguments.donor}")
        else:
            nets[name] = donor_nets[name]
    if problems:
        for problem in problems[:20]:
            print("def_splice: " + problem, file=sys.stderr)
        raise SystemExit(f"def_splice: {len(problems)} problems")

    with open(arguments.out, "w") as file:
        file.writelines(base[:special_start])
        write_section(file, "SPECIALNETS", special)
        file.writelines(base[special_end:nets_start])
        write_section(file, "NETS", nets)
        file.writelines(base[nets_end:])
    print(f"def_splice: {len(names)} nets taken from {arguments.donor} into {arguments.out}")


if __name__ == "__main__":
    main()
