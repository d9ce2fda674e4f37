import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from types import SimpleNamespace

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
SPACE = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)+", re.DOTALL)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
HOLD_PREFIX = "hold"


# CELL LEFS
def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = ["", "SIGNAL"]
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    cells[macro]["pins"][pin][words[0] == "USE"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not cells:
        raise ValueError(f"no MACRO in {' '.join(paths)}")
    for master, cell in cells.items():
        cell["kind"] = kind_of(master, cell)
    return cells


def kind_of(master, cell):
    if cell["class"].startswith(PHYSICAL):
        return "physical"
    if cell["class"].startswith("BLOCK"):
        return "block"
    if cell["class"] != "CORE":
        return "other"
    if any(use == "CLOCK" and direction == "INPUT" for direction, use in cell["pins"].values()):
        return "clock gate" if "GCLK" in cell["pins"] else "register"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "logic"


def pins_of(cell, direction, use=None):
    return [name for name, (pin_direction, pin_use) in cell["pins"].items()
            if pin_direction == direction and use in (None, pin_use)]


# NETLIST
def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        space = SPACE.match(text, position)
        if space:
            position = space.end()
            continue
        token = TOKEN.match(text, position)
        if not token:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path} line {line}: cannot read {text[position:position + 40]!r}")
        tokens.append(token.group())
        position = token.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"{self.path}: expected {expected or 'more text'} near token {self.index}, found {token}")
        self.index += 1
        return token

    def name(self):
        return self.take().lstrip("\\")

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ValueError(f"{self.path}: expected a number, found {token}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if self.peek() == ")":
            return ("concat", [])
        token = self.take()
        if "'" in token:
            return ("constant", int(token.split("'")[0]))
        return ("net", token.lstrip("\\"), self.range())


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def expand(expression, ranges):
    if expression[0] == "concat":
        return [bit for part in expression[1] for bit in expand(part, ranges)]
    if expression[0] == "constant":
        return [None] * expression[1]
    _, name, select = expression
    select = select or ranges.get(name)
    if select is None:
        return [name]
    return [f"{name}[{index}]" for index in span(*select)]


def read_netlist(path, top=None):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read(), path), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = SimpleNamespace(name=reader.name(), ports={}, instances={}, assigns=[])
        modules[module.name] = module
        ranges = {}
        port_ranges = {}
        connections = {}
        reader.take("(")
        while reader.take() != ")":
            pass
        reader.take(";")

        while (keyword := reader.take()) != "endmodule":
            if keyword in ("input", "output", "inout", "wire"):
                select = reader.range()
                names = [reader.name()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.name())
                reader.take(";")
                for name in names:
                    if select:
                        ranges[name] = select
                    if keyword != "wire":
                        port_ranges[name] = (keyword, select)
            elif keyword == "assign":
                left = reader.expression()
                reader.take("=")
                right = reader.expression()
                reader.take(";")
                module.assigns.append((left, right))
            else:
                master = keyword.lstrip("\\")
                if reader.peek() == "#":
                    raise ValueError(f"{path}: parameters on an instance of {master} are not read")
                name = reader.name()
                reader.take("(")
                pins = []
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    pins.append((pin, reader.expression()))
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                if name in connections:
                    raise ValueError(f"{path}: instance {name} is declared twice")
                connections[name] = (master, pins)

        # BITS
        for name, (direction, select) in port_ranges.items():
            for bit in expand(("net", name, select), {}):
                module.ports[bit] = direction
        for name, (master, pins) in connections.items():
            module.instances[name] = (master, [(pin, expand(expression, ranges)) for pin, expression in pins])
        module.assigns = [(expand(left, ranges), expand(right, ranges)) for left, right in module.assigns]

    if top is None:
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules, name the top one")
        top = next(iter(modules))
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    return modules[top]


# CONNECTIVITY
def connect(module, cells):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.assigns:
        if len(left) != len(right):
            raise ValueError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                parent[find(target)] = find(source)

    design = SimpleNamespace(name=module.name, cells=cells, master={}, kind={}, pins={},
                             drivers=defaultdict(list), loads=defaultdict(list), ports={})
    for bit, direction in module.ports.items():
        net = find(bit)
        design.ports[bit] = (direction, net)
        if direction != "output":
            design.drivers[net].append((None, bit))
        if direction != "input":
            design.loads[net].append((None, bit))

    for name, (master, connections) in module.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise ValueError(f"instance {name}: no LEF macro {master}")
        design.master[name] = master
        design.kind[name] = cell["kind"]
        design.pins[name] = {}
        for pin, bits in connections:
            if pin in cell["pins"] and len(bits) == 1:
                names = [pin]
            else:
                indices = sorted((int(other[len(pin) + 1:-1]) for other in cell["pins"]
                                  if re.fullmatch(re.escape(pin) + r"\[\d+\]", other)), reverse=True)
                if len(indices) != len(bits):
                    raise ValueError(f"instance {name}: {len(bits)} bits on pin {pin} of {master}, "
                                     f"which has {len(indices) or 'no'} bits")
                names = [f"{pin}[{index}]" for index in indices]
            for pin_name, bit in zip(names, bits):
                direction, use = cell["pins"][pin_name]
                if bit is None or use in ("POWER", "GROUND"):
                    continue
                net = find(bit)
                design.pins[name][pin_name] = net
                if direction != "INPUT":
                    design.drivers[net].append((name, pin_name))
                if direction != "OUTPUT":
                    design.loads[net].append((name, pin_name))
    return design


def net_on(design, instance, direction):
    cell = design.cells[design.master[instance]]
    nets = [design.pins[instance][pin] for pin in pins_of(cell, direction, "SIGNAL") if pin in design.pins[instance]]
    if len(nets) != 1:
        raise ValueError(f"{instance} ({design.master[instance]}) has {len(nets)} connected {direction.lower()} pins")
    return nets[0]


# HOLD BUFFERS
def load_kind(design, instance, pin):
    if instance is None:
        return "output port"
    if instance.startswith(HOLD_PREFIX):
        return "hold"
    kind = design.kind[instance]
    if kind == "register":
        return "scan input" if pin == "SI" else "register"
    if kind == "block":
        return "scan input" if re.fullmatch(r"scan_in(\[\d+\])?", pin) else "into a tile"
    return {"clock gate": "clock gate enable"}.get(kind, "logic")


def cause_of(kinds):
    kinds = set(kinds) - {"hold"}
    if not kinds:
        return "behind another"
    if len(kinds) > 1:
        return "mixed (" + ", ".join(sorted(kinds)) + ")"
    return kinds.pop()


def start_of(design, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance is None:
            return "input port"
        kind = design.kind[instance]
        if kind not in ("buffer", "inverter"):
            return {"block": "tile output"}.get(kind, kind)
        net = net_on(design, instance, "INPUT")
    raise ValueError(f"net {net} lies on a ring of buffers")


def analyse(design):
    holds = sorted(name for name in design.master if name.startswith(HOLD_PREFIX))
    causes = {}
    for hold in holds:
        if design.kind[hold] != "buffer":
            raise ValueError(f"{hold} is a {design.master[hold]}, not a buffer")
        loads = design.loads.get(net_on(design, hold, "OUTPUT"), [])
        if not loads:
            raise ValueError(f"{hold} drives no pin")
        causes[hold] = cause_of(load_kind(design, *load) for load in loads)

    # CHAINS
    chains = []
    covered = set()
    for hold in holds:
        input_net = net_on(design, hold, "INPUT")
        if any(driver and driver.startswith(HOLD_PREFIX) for driver, _ in design.drivers.get(input_net, [])):
            continue
        members, ends, branched = [], [], False
        pending = [hold]
        while pending:
            member = pending.pop()
            members.append(member)
            loads = design.loads[net_on(design, member, "OUTPUT")]
            following = [load for load, _ in loads if load and load.startswith(HOLD_PREFIX)]
            branched |= len(following) > 1
            pending += following
            ends += [load for load in loads if not (load[0] and load[0].startswith(HOLD_PREFIX))]
        covered.update(members)
        chains.append(SimpleNamespace(members=members, branched=branched, start=start_of(design, input_net),
                                      cause=cause_of(load_kind(design, *end) for end in ends),
                                      tile=any(design.kind.get(end) == "block" for end, _ in ends)))
    if covered != set(holds):
        raise ValueError(f"{len(set(holds) - covered)} hold buffers lie on a ring of hold buffers")
    return holds, causes, chains


# REPORT
DATA_INPUTS = ("into a tile", "register", "output port")


def group_of(cause):
    return "data input" if cause in DATA_INPUTS else cause


def figures(design, holds, causes, chains):
    has_tiles = any(kind == "block" for kind in design.kind.values())
    rows = [("total", "hold buffers", len(holds), len(chains), len(holds))]
    masters = Counter(design.master[hold] for hold in holds)
    rows += [("master", master, count, "", "") for master, count in sorted(masters.items())]

    # BY OWN LOAD AND BY CHAIN END
    by_buffer = Counter(causes.values())
    by_chain = Counter()
    in_chains = Counter()
    for chain in chains:
        by_chain[chain.cause] += 1
        in_chains[chain.cause] += len(chain.members)
    for counter in (by_buffer, by_chain, in_chains):
        counter["data input"] = sum(counter[cause] for cause in DATA_INPUTS)
    shown = ["scan input", "data input"]
    if has_tiles:
        shown += ["into a tile", "register"]
    shown += [cause for cause in ("output port",) if by_buffer[cause] or by_chain[cause]]
    shown += ["behind another"]
    shown += sorted((set(by_buffer) | set(by_chain)) - set(shown) - set(DATA_INPUTS))
    for cause in shown:
        name = f"data input, {'top register' if cause == 'register' else cause}" if cause in DATA_INPUTS else cause
        rows.append(("cause", name, by_buffer[cause], by_chain[cause], in_chains[cause]))

    # CHAIN STARTS AND LENGTHS
    starts = Counter((group_of(chain.cause), chain.start) for chain in chains)
    rows += [("start", f"{cause} from {start}", "", count, "") for (cause, start), count in sorted(starts.items())]
    lengths = Counter(len(chain.members) for chain in chains)
    rows += [("length", f"{length} long", "", count, length * count) for length, count in sorted(lengths.items())]
    if has_tiles:
        tile_chains = [chain for chain in chains if chain.tile]
        rows.append(("tiles", "on nets into tiles", "", len(tile_chains), sum(len(chain.members) for chain in tile_chains)))
    return rows


TITLES = {"master": "by master", "cause": "by cause: buffers by their own load, chains by the pins at their end",
          "start": "chains by cause and start (through buffers)", "length": "chain length",
          "tiles": "hold buffers into tiles (any tile pin at the chain end)"}


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed netlist by the pin that they delay.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--top", help="module to read, by default the only one")
    parser.add_argument("--max", type=int, help="most hold buffers allowed")
    parser.add_argument("--out", help="TSV of the figures")
    arguments = parser.parse_args()

    level = arguments.top or arguments.netlist
    try:
        module = read_netlist(arguments.netlist, arguments.top)
        level = module.name
        design = connect(module, read_lefs(arguments.lef))
        holds, causes, chains = analyse(design)
    except (OSError, ValueError) as error:
        print(f"FAIL hold_buffers {level}: {error}")
        return 1
    rows = figures(design, holds, causes, chains)

    # TABLE
    print(f"Hold buffers of {level} in {arguments.netlist}, every instance named {HOLD_PREFIX}* (the hold repair's names)")
    print(f"{'':44}{'buffers':>9}{'chains':>9}{'in chains':>11}")
    section = "total"
    for row in rows:
        if row[0] != section:
            section = row[0]
            print(TITLES[section])
        indent = "  " if section != "total" else ""
        name = "  " + row[1].split(", ")[1] if row[1].startswith("data input, ") else row[1]
        print(f"{indent + name:44}{row[2]:>9}{row[3]:>9}{row[4]:>11}")
    branched = sum(chain.branched for chain in chains)
    if branched:
        print(f"{branched} chains fork into several hold buffers. Each counts once, with all its buffers.")

    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["section", "name", "buffers", "chains", "buffers_in_chains"])
            writer.writerows(rows)

    summary = f"{len(holds)} hold buffers in {len(chains)} chains, " + ", ".join(
        f"{row[1]} {row[2]}" for row in rows if row[0] == "cause" and not row[1].startswith("data input, "))
    if arguments.max is not None:
        summary += f" (limit {arguments.max})"
        if len(holds) > arguments.max:
            print(f"FAIL hold_buffers {level}: {summary}")
            return 1
    print(f"PASS hold_buffers {level}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
