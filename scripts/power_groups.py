import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

from hold_buffers import HOLD_PREFIX, connect, net_on, pins_of, read_lefs, read_netlist

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIZE = re.compile(r"_ASAP7_75t_\w+$")
QUIET_SHARE = 0.1
TOLERANCE = 0.001
REPORT_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Power of a routed level by group and by register unit.")
    parser.add_argument("--power", required=True, help="per-instance power report (instances.tsv)")
    parser.add_argument("--activity", required=True, help="activity that the power was computed with")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--top", help="module to read, by default the only one")
    parser.add_argument("--clock", action="append", required=True, help="clock port and period in ps, as core_clk=833.3")
    parser.add_argument("--report", help="sign-off report.json, whose power figures the total must match")
    parser.add_argument("--out", help="TSV of the same rows")
    return parser.parse_args()


# INPUTS
def read_power(path):
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            raise ValueError(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            if fields[0] in rows:
                raise ValueError(f"{path} line {number}: {fields[0]} is listed twice")
            try:
                rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
            except ValueError:
                raise ValueError(f"{path} line {number}: {line.strip()!r} is not a number row") from None
    return rows


def read_activity(path):
    densities = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    # The settings are followed by the Tcl loop that applies them. A file
    # without that loop was cut short and is refused.
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    if end == len(lines) or lines[-1] != "}" or any(ACTIVITY.match(line) for line in lines[end:]):
        raise ValueError(f"{path}: no closing loop that applies the activity")
    for number, line in enumerate(lines[:end], 1):
        match = ACTIVITY.match(line)
        try:
            densities[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            float(match.group(3))
        except (AttributeError, ValueError):
            raise ValueError(f"{path} line {number}: cannot read {line[:60]!r}") from None
    return densities


# CLOCK NETWORK
# Buffers and inverters are followed from each clock port, and so are clock
# gates from CLK to GCLK. A register's clock is the port its CLK pin reaches.
def clock_network(design, clocks):
    buffers, registers = {}, {}
    for clock in clocks:
        pending = [design.ports[clock][1]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                kind = design.kind.get(instance)
                if kind in ("buffer", "inverter"):
                    buffers[instance] = clock
                    pending.append(net_on(design, instance, "OUTPUT"))
                elif kind == "clock gate" and pin == "CLK":
                    pending.append(design.pins[instance]["GCLK"])
                elif kind == "register" and design.cells[design.master[instance]]["pins"][pin][1] == "CLOCK":
                    registers[instance] = clock
    return buffers, registers


def on_port(design, instance):
    nets = design.pins[instance].values()
    return any(other is None for net in nets for other, _ in design.drivers.get(net, []) + design.loads.get(net, []))


# GROUPS
def group_of(design, instance, clock_buffers):
    kind = design.kind[instance]
    if kind == "block":
        return "tile macros"
    if instance.startswith("spare_"):
        return "spare cells"
    if kind == "clock gate":
        return "clock gates"
    if kind == "register":
        unit = instance.split(".", 1)[0] if "." in instance else f"{design.name} own"
        return f"registers {unit}"
    if instance in clock_buffers:
        return "clock buffers"
    if instance.startswith(HOLD_PREFIX):
        return "hold buffers"
    if kind == "buffer" and on_port(design, instance):
        return "port buffers"
    if kind in ("buffer", "inverter", "logic"):
        return "combinational logic"
    return f"rest ({design.cells[design.master[instance]]['class']})"


def check_names(design, power, netlist):
    for instance, (master, watts) in power.items():
        if master not in design.cells:
            raise ValueError(f"{instance}: no LEF macro {master}")
        physical = design.cells[master]["kind"] == "physical"
        if instance not in design.master and not physical:
            raise ValueError(f"{instance} ({master}) of the power report is not in {netlist}")
        if instance in design.master and design.master[instance] != master:
            raise ValueError(f"{instance} is a {master} in the power report and a {design.master[instance]} in the netlist")
        if physical and any(watts):
            raise ValueError(f"{instance} ({master}) is a filler or tap with power {watts[3]} W")
    missing = [name for name, kind in design.kind.items() if kind != "physical" and name not in power]
    if missing:
        raise ValueError(f"{len(missing)} netlist instances are not in the power report, first {missing[:3]}")


def group_sums(design, power, clock_buffers):
    groups = defaultdict(lambda: [0, [0.0] * 4])
    sizes = Counter()
    clocks = Counter()
    for instance, (master, watts) in power.items():
        if design.kind.get(instance, "physical") == "physical":
            continue
        group = group_of(design, instance, clock_buffers)
        groups[group][0] += 1
        groups[group][1] = [total + value * 1e3 for total, value in zip(groups[group][1], watts)]
        if group == "clock buffers":
            sizes[SIZE.sub("", master)] += 1
            clocks[clock_buffers[instance]] += 1
    return groups, sizes, clocks


# Each flop gives the share of its own clock's cycles with a rising edge at
# its clock pin and the share with a toggle at its output.
def register_shares(design, densities, periods, clock_buffers, register_clocks):
    units = defaultdict(list)
    for instance, kind in design.kind.items():
        if kind != "register":
            continue
        if instance not in register_clocks:
            raise ValueError(f"register {instance} is reached from no clock port of {' '.join(periods)}")
        cell = design.cells[design.master[instance]]
        pins = (pins_of(cell, "INPUT", "CLOCK")[0], pins_of(cell, "OUTPUT", "SIGNAL")[0])
        for pin in pins:
            if f"{instance}.{pin}" not in densities:
                raise ValueError(f"no activity for {instance}.{pin}")
        clocks_per_second = 1e12 / periods[register_clocks[instance]]
        edge, change = (densities[f"{instance}.{pin}"] / clocks_per_second for pin in pins)
        units[group_of(design, instance, clock_buffers)].append((edge / 2, change))
    return units


def difference(ours, theirs):
    return abs(ours - theirs) / abs(theirs) if theirs else abs(ours)


def figures(value):
    return "".join(f"{part:>10.4f}" if part is not None else f"{'-':>10}" for part in value)


def main():
    arguments = parse_arguments()
    level = arguments.top or arguments.netlist
    try:
        module = read_netlist(arguments.netlist, arguments.top)
        level = module.name
        design = connect(module, read_lefs(arguments.lef))
        power = read_power(arguments.power)
        densities = read_activity(arguments.activity)
        report = None
        if arguments.report:
            with open(arguments.report) as handle:
                report = json.load(handle).get("figures", {})
            absent = [key for key in REPORT_FIGURES if key not in report]
            if absent:
                raise ValueError(f"{arguments.report} has no {', '.join(absent)}")
        check_names(design, power, arguments.netlist)

        periods = dict(text.split("=") for text in arguments.clock)
        periods = {clock: float(period) for clock, period in periods.items() if clock in design.ports}
        if not periods:
            raise ValueError(f"no clock port of {design.name} is named by --clock")
        clock_buffers, register_clocks = clock_network(design, periods)
        groups, sizes, clocks = group_sums(design, power, clock_buffers)
        units = register_shares(design, densities, periods, clock_buffers, register_clocks)
    except (OSError, ValueError) as error:
        print(f"FAIL power_groups {level}: {error}")
        return 1

    # TILE MACROS
    notes = []
    macro_mw = None
    if "tile macros" in groups:
        count, watts = groups["tile macros"]
        if any(watts):
            notes.append(f"The tile macros' power is the power report's own ({watts[3]:.3f} mW).")
        elif report and "macro_power_mw" in report:
            macro_mw = report["macro_power_mw"]
            notes.append(f"The power report gives 0 W for each of the {count} tile macros, so the group takes "
                         f"report.json macro_power_mw ({macro_mw:.3f} mW, with no split by kind).")
        else:
            notes.append(f"The power report gives 0 W for each of the {count} tile macros, and no report.json "
                         "was given, so the group shows 0.")

    # GROUP TABLE
    total = [sum(watts[index] for _, watts in groups.values()) for index in range(4)]
    grand_total = total[3] + (macro_mw or 0.0)
    registers = sorted((name for name in groups if name.startswith("registers ")), key=lambda name: -groups[name][1][3])
    order = registers + ["combinational logic", "clock buffers", "clock gates", "hold buffers", "port buffers",
                         "spare cells"]
    order += sorted(name for name in groups if name.startswith("rest ")) + ["tile macros"]
    order = [name for name in order if name in groups]
    if not grand_total:
        print(f"FAIL power_groups {level}: the power report sums to 0 W")
        return 1
    table = [(name, groups[name]) for name in order]
    table.append(("registers, all units", [sum(groups[name][0] for name in registers),
                                           [sum(groups[name][1][index] for name in registers) for index in range(4)]]))
    table.append(("total", [sum(count for count, _ in groups.values()), total[:3] + [grand_total]]))
    rows = []
    for name, (count, watts) in table:
        shown = list(watts)
        if name == "tile macros" and macro_mw is not None:
            shown = [None, None, None, macro_mw]
        detail = ""
        if name == "clock buffers":
            detail = " ".join(f"{size} {number}" for size, number in sorted(sizes.items()))
            detail += "; " + " ".join(f"{clock} {number}" for clock, number in sorted(clocks.items()))
        rows.append(["group", name, count] + [round(value, 6) if value is not None else "" for value in shown]
                    + [round(100 * shown[3] / grand_total, 2), "", "", "", detail])
    lines = [f"Power of {design.name} at TT on the locked workload, by group",
             f"read: {arguments.power}, {arguments.activity}, {arguments.netlist}"
             + (f", {arguments.report}" if arguments.report else ""),
             "",
             f"{'group':34}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}{'share':>8}"]
    for row in rows:
        lines.append(f"{row[1]:34}{row[2]:>7}" + figures([value if value != "" else None for value in row[3:7]])
                     + f"{row[7]:>7.1f}%")
        if row[11]:
            lines.append(f"  by master and clock: {row[11]}")
    lines += ["", "Hold buffers are the instances named hold*, as hold repair names them. Clock buffers are every "
              "buffer and inverter reached from a clock port through buffers, inverters and clock gates. Port "
              "buffers are the other non-inverting buffers on a port's net. Spare cells are the instances named "
              "spare_*, their flops and tie cells included. Fillers, taps and decaps are left out."]
    lines += notes

    # REGISTER UNITS
    lines += ["", f"{'register unit':34}{'flops':>7}{'total mW':>10}{'clock edge':>12}{'output change':>15}{'quiet':>8}"]
    for name in registers:
        shares = units[name]
        edge = sum(share[0] for share in shares) / len(shares)
        change = sum(share[1] for share in shares) / len(shares)
        quiet = sum(share[1] < QUIET_SHARE for share in shares) / len(shares)
        unit = name[len("registers "):]
        lines.append(f"{unit:34}{len(shares):>7}{groups[name][1][3]:>10.4f}{edge:>12.3f}{change:>15.3f}{100 * quiet:>7.1f}%")
        rows.append(["unit", unit, len(shares), "", "", "", round(groups[name][1][3], 6), "",
                     round(edge, 4), round(change, 4), round(quiet, 4), ""])
    lines.append("Clock edge is the mean share of its own clock's cycles on which a flop's clock pin sees a rising "
                 "edge (below 1 only behind a clock gate), output change the mean share on which its output toggles, "
                 f"and quiet the share of flops whose output toggles on fewer than {QUIET_SHARE:.0%} of cycles. "
                 "Periods: " + ", ".join(f"{clock} {period} ps" for clock, period in periods.items()) + ".")

    # AGAINST THE REPORT
    lines.append("")
    if report:
        split = {"clock": ["clock buffers", "clock gates"], "sequential": registers}
        split["combinational"] = [name for name in order if name not in split["clock"] + registers + ["tile macros"]]
        for figure, names in split.items():
            ours = sum(groups[name][1][3] for name in names if name in groups)
            listed = "registers" if figure == "sequential" else ", ".join(names)
            lines.append(f"report.json {figure}_power_mw {report[figure + '_power_mw']:.4f}, these groups {ours:.4f} ({listed})")
        checks = [(f"report.json {figure}", ours, report[figure]) for figure, ours in
                  zip(REPORT_FIGURES, total[:3] + [grand_total])]
    else:
        checks = [("internal, switching and leakage against total_w", sum(total[:3]), total[3])]
    faults = []
    for figure, ours, theirs in checks:
        lines.append(f"{figure}: {theirs:.4f} mW, here {ours:.4f} mW, difference {100 * difference(ours, theirs):.3f}%")
        if difference(ours, theirs) > TOLERANCE:
            faults.append(f"{figure} is {theirs:.4f} mW and {ours:.4f} mW here")
    print("\n".join(lines))

    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                             "share_pct", "clock_edge_share", "output_change_share", "quiet_share", "detail"])
            writer.writerows(rows)
    if faults:
        print(f"FAIL power_groups {level}: " + "; ".join(faults))
        return 1
    against = "within 0.1% of report.json" if report else "no report.json given"
    print(f"PASS power_groups {level}: {grand_total:.4f} mW over {len(power)} rows of the power report, {against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
