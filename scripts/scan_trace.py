#!/usr/bin/env python3

import argparse
import re
import sys

# Cells that pass a chain on, with their input and output pins. SDFH has only QN,
# so every scan flop inverts.
PASS_CELLS = (
    (re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$"), "SI", "QN", 1, True),
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "A", "Y", 0, False),
    (re.compile(r"^INV\w*_ASAP7_75t_\w+$"), "A", "Y", 1, False),
)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


# NETLIST
def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_items(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        current += character
    if current.strip():
        items.append(current)
    return [item.strip() for item in items]


def pin_bits(expression):
    """Nets of a pin connection, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return list(reversed([clean_name(item) for item in split_items(expression[1:-1])]))
    return [clean_name(expression)]


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise SystemExit(f"scan trace: no module {top} in {path}")
    body = match.group(1)

    outputs = {}
    instances = []
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, flags=re.S)
        if declaration:
            if declaration.group(1) == "output":
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for name in declaration.group(5).split(","):
                    outputs[clean_name(name)] = width
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"scan trace: assign statements are not read ({statement[:60]})")
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise SystemExit(f"scan trace: statement not read: {statement[:80]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin_bits(pin.group(2))
        instances.append((instance.group(1), clean_name(instance.group(2)), pins))
    return outputs, instances


# TRACE
class Netlist:
    def __init__(self, path, top, macro):
        self.outputs, self.instances = read_netlist(path, top)
        self.macro = macro
        self.loads = {}
        for cell, name, pins in self.instances:
            for pin, nets in pins.items():
                if cell == macro:
                    is_output = pin.startswith(("col_out", "res_out", "rst_out", "scan_out"))
                else:
                    is_output = pin in OUTPUT_PINS
                if is_output:
                    continue
                for bit, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((cell, name, pin, bit, pins))
        self.port_bits = {}
        for port, width in self.outputs.items():
            for bit in range(width):
                self.port_bits[f"{port}[{bit}]" if width > 1 else port] = port

    def steps(self, net):
        """Every way on from a net: (kind, next net or port, inversions, flops, instance)."""
        found = []
        if net in self.port_bits and net.startswith("scan_out"):
            found.append(("port", net, 0, 0, None))
        for cell, name, pin, bit, pins in self.loads.get(net, []):
            if cell == self.macro and pin == "scan_in":
                found.append(("macro", pins["scan_out"][bit], 0, 0, f"{name} scan_in[{bit}]"))
                continue
            for pattern, input_pin, output_pin, inversions, is_flop in PASS_CELLS:
                if pattern.match(cell) and pin == input_pin and output_pin in pins:
                    found.append(("flop" if is_flop else "buffer", pins[output_pin][0], inversions, int(is_flop), name))
        return found

    def next_link(self, net):
        """The single chain element after a net, through any buffers and inverters."""
        links = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, target, step_inversions, flops, instance in self.steps(current):
                if kind == "buffer":
                    pending.append((target, inversions + step_inversions))
                else:
                    links.append((kind, target, inversions + step_inversions, flops, instance))
        return links

    def trace(self, start):
        flops = 0
        inversions = 0
        macros = []
        net = start
        visited = set()
        while True:
            links = self.next_link(net)
            if len(links) != 1:
                where = ", ".join(link[4] or link[1] for link in links[:4])
                return None, f"{len(links)} chain links after net {net} ({flops} flops in){': ' + where if where else ''}"
            kind, target, step_inversions, step_flops, instance = links[0]
            inversions += step_inversions
            flops += step_flops
            if kind == "port":
                return (target, flops, inversions, macros), None
            if kind == "macro":
                macros.append(instance)
            if target in visited:
                return None, f"loop at net {target}"
            visited.add(target)
            net = target


def main():
    parser = argparse.ArgumentParser(description="Follow each scan chain of a netlist from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain numbers, as 0-7 or 16-18")
    parser.add_argument("--macro", default="edi_tile", help="hardened block whose scan_in[k] leads to its scan_out[k]")
    parser.add_argument("--plusargs", help="file for the shift simulation's expected lengths")
    arguments = parser.parse_args()

    first, last = (int(value) for value in arguments.chains.split("-"))
    netlist = Netlist(arguments.netlist, arguments.top, arguments.macro)
    failures = 0
    plusargs = []
    for chain in range(first, last + 1):
        result, problem = netlist.trace(f"scan_in[{chain}]")
        if problem:
            print(f"FAIL chain {chain}: {problem}")
            failures += 1
            continue
        end, flops, inversions, macros = result
        inverted = inversions % 2
        note = ""
        if macros:
            first_tile = macros[0].split()[0]
            last_tile = macros[-1].split()[0]
            note = f", through {len(macros)} {arguments.macro} ({first_tile} to {last_tile})"
        if end != f"scan_out[{chain}]":
            print(f"FAIL chain {chain}: scan_in[{chain}] ends at {end}")
            failures += 1
            continue
        print(f"chain {chain}: scan_in[{chain}] to {end}, {flops} flops, {inversions} inversions{note}")
        plusargs.append(f"+chain_length_{chain}={flops} +chain_inverted_{chain}={inverted}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    print(f"{last - first + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
