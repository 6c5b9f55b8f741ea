#!/usr/bin/env python3
# ===========================================================================
# power_breakdown.py : power run split by unit and by class
# ===========================================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
SRAM_LIB     = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
STDCELL_LIB  = PLATFORM_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib"
DESIGN       = Path(__file__).resolve().parents[1] / "design.json"

CLASSES = ["register", "clock network", "macro", "logic"]
SIGNOFF = {"register": "sequential_power_mw", "clock network": "clock_power_mw",
           "macro": "macro_power_mw", "logic": "combinational_power_mw"}

# The table is summed from the same per-instance figures as the sign-off, so
# anything past rounding means the netlist is not the layout of that run.
TOLERANCE_MW = 0.001

TRUNK  = "clock trunk"
SHARED = "shared"


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.register = False
        self.storage = ""
        self.gate = False
        self.macro = False

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction in ("output", "inout")}


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def bare(pin):
    return pin.split("[")[0]


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text.replace("\\\n", " "))
    groups = []
    cell = None
    pins = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        after = tokens[position + 1] if position + 1 < len(tokens) else ""

        # group end
        if word == "}":
            kind = groups.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus", "bundle"):
                pins.pop()
            position += 1
            continue

        # simple attribute
        if after == ":":
            value = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            if cell is None:
                continue
            if pins and groups[-1] in ("pin", "bus", "bundle"):
                if word == "direction":
                    cell.directions[pins[-1]] = value
                elif word == "function":
                    cell.functions[pins[-1]] = value
                elif word in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clocks.add(pins[-1])
            elif groups[-1] == "cell":
                if word == "clock_gating_integrated_cell":
                    cell.gate = True
                elif word in ("is_macro_cell", "interface_timing") and value == "true":
                    cell.macro = True
            continue

        # group start or complex attribute
        if after == "(":
            close = tokens.index(")", position)
            name = "".join(tokens[position + 2:close]).split(",")[0].strip('"')
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                groups.append(word)
                if word == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif word in ("pin", "bus", "bundle") and cell is not None:
                    # Pins inside a bus take the bus direction unless they give their own.
                    pin = bare(name)
                    if pins and pin == pins[-1] or pins and groups[-2] == "bus":
                        pin = pins[-1]
                    pins.append(pin)
                elif word in ("ff", "latch") and cell is not None and len(groups) == 3:
                    cell.register = True
                    cell.storage = word
                elif word == "memory" and cell is not None:
                    cell.macro = True
                position = close + 2
            else:
                position = close + 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1

    # An integrated clock gate holds a latch, but it belongs to the clock network.
    for cell in cells.values():
        if cell.gate:
            cell.register = False
    return cells


def load_liberty(netlist, extra, beside=None):
    cells = {}
    for path in [STDCELL_LIB, *extra]:
        read_liberty(path, cells)
    missing = {cell for cell, _ in netlist.instances.values()} - set(cells)
    if missing and beside is not None:
        for path in sorted(Path(beside).glob("macro*.lib")):
            read_liberty(path, cells)
    for name in sorted(missing - set(cells)):
        path = SRAM_LIB / f"{name}_typ_1p20V_25C.lib"
        if path.is_file():
            read_liberty(path, cells)
    missing -= set(cells)
    if missing:
        raise Unreadable(f"no liberty for {', '.join(sorted(missing))} (give it with --liberty)")
    return cells


# ---------------------------------------------------------------------------
# Flat gate-level netlist
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
PORT = "<port>"


class Netlist:
    def __init__(self, path):
        self.name = ""
        self.ports = {}
        self.instances = {}
        self.ranges = {}
        aliases = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", Path(path).read_text(errors="replace"), flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        modules = 0

        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise Unreadable(f"{path}: more than one module, the netlist must be flat")
                self.name = self.take()
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.span()
                names = self.names()
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        for bit in self.bits(name):
                            self.ports[bit] = word
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    aliases[target] = source
            elif word == "endmodule":
                continue
            else:
                self.instance(word)

        # assign statements join nets
        def root(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net
        if aliases:
            for name, (cell, pins) in self.instances.items():
                self.instances[name] = (cell, {pin: root(net) for pin, net in pins.items()})
            self.port_nets = {port: root(port) for port in self.ports}
        else:
            self.port_nets = {port: port for port in self.ports}
        del self.tokens

    def take(self):
        word = self.tokens[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, word):
        if self.take() != word:
            raise Unreadable(f"expected '{word}' near token {self.position} of the netlist")

    def skip_to(self, word):
        while self.take() != word:
            pass

    def span(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def names(self):
        names = []
        while True:
            names.append(self.take().lstrip("\\"))
            if self.take() == ";":
                return names

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take()
                    inner = self.expression()
                    self.expect("}")
                    bits += inner * count
                else:
                    bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(re.sub("[xXzZ?]", "0", digits), base)
            width = int(size) if size else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = word.lstrip("\\")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                word = self.take()
                depth += (word == "(") - (word == ")")
                if depth == 0:
                    break
        name = self.take().lstrip("\\")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise Unreadable(f"instance {name}: only named connections are read")
            pin = self.take().lstrip("\\")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


def connect(netlist, cells):
    """Driver and loads of every net, ports included."""
    drivers = {}
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        net = netlist.port_nets[port]
        if direction == "input":
            drivers[net] = (PORT, port)
        elif direction == "output":
            loads[net].append((PORT, port))
    for name, (cell, pins) in netlist.instances.items():
        library = cells[cell]
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            if library.directions.get(bare(pin)) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

def unit_of(name, split=("u_array",)):
    """Top instance of a hierarchical name, one level lower inside the split instances."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] in split and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def owner(name, library, split):
    """Unit of a register or macro, a macro at the top being a unit itself."""
    return unit_of(name, split) or (name if library.macro else "top")


def clock_ports(netlist, names):
    if not names and DESIGN.is_file():
        names = [clock["port"] for clock in json.loads(DESIGN.read_text()).get("clocks", [])]
    return [name for name in names if netlist.ports.get(name) == "input"]


def clock_network(netlist, cells, loads, ports):
    """Cells that carry a clock, and the register and macro clock pins they reach.

    Clocks pass through every combinational cell and through the clock pin of
    an integrated clock gate, as in the timer, and stop at registers and macros.
    """
    carriers = set()
    leaves = defaultdict(set)
    nets = [netlist.port_nets[port] for port in ports]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            if name == PORT:
                continue
            cell, pins = netlist.instances[name]
            library = cells[cell]
            if library.register or library.macro:
                if bare(pin) in library.clocks:
                    leaves[net].add(name)
                continue
            if (library.gate and bare(pin) not in library.clocks) or not library.outputs():
                continue
            carriers.add(name)
            for other, driven in pins.items():
                if bare(other) in library.outputs() and driven not in seen:
                    seen.add(driven)
                    nets.append(driven)
    return carriers, leaves


def clock_units(netlist, cells, carriers, leaves, loads, split):
    """Unit of each clock cell from the registers it reaches, or the trunk."""
    reach = {}

    def units_below(net):
        if net in reach:
            return reach[net]
        reach[net] = set()
        found = {owner(leaf, cells[netlist.instances[leaf][0]], split) for leaf in leaves.get(net, ())}
        for name, _ in loads.get(net, []):
            if name in carriers:
                cell, pins = netlist.instances[name]
                for pin, driven in pins.items():
                    if bare(pin) in cells[cell].outputs():
                        found |= units_below(driven)
        reach[net] = found
        return found

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    units = {}
    for name in carriers:
        cell, pins = netlist.instances[name]
        found = set()
        for pin, net in pins.items():
            if bare(pin) in cells[cell].outputs():
                found |= units_below(net)
        units[name] = found.pop() if len(found) == 1 else TRUNK
    return units


def logic_units(netlist, cells, drivers, loads, fixed):
    """Unit of each remaining cell from the registers around it.

    A cell belongs to a unit when every register its fan-out reaches is in
    that unit, or else when every register its fan-in comes from is. Failing
    both, the unit of the nearest registers in its fan-out decides, counted in
    cells. The rest (reset and scan enable trees, ties, fillers) is shared.
    """
    index = {}
    for unit in sorted(set(fixed.values())):
        index[unit] = 1 << len(index)
    names = {bit: unit for unit, bit in index.items()}
    outputs = {name: [net for pin, net in netlist.instances[name][1].items()
                      if bare(pin) in cells[netlist.instances[name][0]].outputs()]
               for name in netlist.instances if name not in fixed}
    inputs = {name: [net for pin, net in netlist.instances[name][1].items()
                     if bare(pin) not in cells[netlist.instances[name][0]].outputs()]
              for name in outputs}

    def fanout(name):
        return [load for net in outputs[name] for load, _ in loads.get(net, []) if load != PORT]

    def fanin(name):
        return [drivers[net][0] for net in inputs[name] if net in drivers and drivers[net][0] != PORT]

    # Loops through logic alone are cut where they are first met.
    def cone(neighbours, leaf, step, merge, empty):
        value = {}
        for root in outputs:
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if not expanded:
                    if name in value:
                        continue
                    value[name] = None
                    stack.append((name, True))
                    stack.extend((other, False) for other in neighbours(name)
                                 if other in outputs and other not in value)
                    continue
                found = empty
                for other in neighbours(name):
                    if other in fixed:
                        found = merge(found, leaf(index[fixed[other]]))
                    elif value.get(other) is not None:
                        found = merge(found, step(value[other]))
                value[name] = found
        return value

    def union(first, second):
        return first | second

    def nearest(first, second):
        if first[0] != second[0]:
            return min(first, second)
        return first[0], first[1] | second[1]

    def same(mask):
        return mask

    forward = cone(fanout, same, same, union, 0)
    backward = cone(fanin, same, same, union, 0)
    closest = cone(fanout, lambda bit: (1, bit), lambda found: (found[0] + 1, found[1]), nearest, (1 << 30, 0))

    units = {}
    for name in outputs:
        for mask in (forward[name] or 0, backward[name] or 0, (closest[name] or (0, 0))[1]):
            if mask and not mask & (mask - 1):
                units[name] = names[mask]
                break
        else:
            units[name] = SHARED
    return units


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

def read_power(path, blocks=()):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]) * 1e3)

    # A block placed as a macro has no power of its own in the table.
    for block in blocks:
        name, _, inner = block.partition("=")
        if name not in power:
            raise Unreadable(f"block {name} is not in {path}")
        power[name] = (power[name][0], sum(milliwatts for _, milliwatts in read_power(inner).values()))
    return power


def breakdown(netlist, cells, power, ports, split):
    drivers, loads = connect(netlist, cells)
    carriers, leaves = clock_network(netlist, cells, loads, ports)

    classes = {}
    for name, (cell, _) in netlist.instances.items():
        library = cells[cell]
        if library.macro:
            classes[name] = "macro"
        elif name in carriers:
            classes[name] = "clock network"
        elif library.register:
            classes[name] = "register"
        else:
            classes[name] = "logic"

    units = clock_units(netlist, cells, carriers, leaves, loads, split)
    for name in netlist.instances:
        if name not in units and classes[name] in ("register", "macro"):
            units[name] = owner(name, cells[netlist.instances[name][0]], split)
    sinks = dict(units)
    for name, (cell, _) in netlist.instances.items():
        if name not in sinks and cells[cell].gate:
            sinks[name] = unit_of(name, split) or "top"
    units.update(logic_units(netlist, cells, drivers, loads, sinks))
    for name in netlist.instances:
        if name not in units:
            units[name] = unit_of(name, split) or SHARED

    table = defaultdict(lambda: defaultdict(float))
    unmatched = []
    for name, (cell, milliwatts) in power.items():
        if name not in netlist.instances:
            unmatched.append(name)
            continue
        table[units[name]][classes[name]] += milliwatts
    absent = [name for name in netlist.instances if name not in power]
    return table, unmatched, absent, len(carriers), sum(len(found) for found in leaves.values())


def order(unit):
    return (unit in (TRUNK, SHARED), unit == SHARED, unit)


def main():
    parser = argparse.ArgumentParser(description="Power by unit and class from a power run and the routed netlist")
    parser.add_argument("instances", help="instances.tsv of the power run")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("--report", help="sign-off report.json (default: beside the power directory)")
    parser.add_argument("--liberty", action="append", default=[], help="extra liberty file")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default: the clocks of design.json)")
    parser.add_argument("--split", action="append", default=["u_array"], help="instance whose children are units")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=TSV",
                        help="macro instance counted with the power run of its own layout")
    parser.add_argument("--csv", help="also write the table to this file")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        cells = load_liberty(netlist, args.liberty, beside=Path(args.instances).parent)
        power = read_power(args.instances, args.block)
    except (OSError, Unreadable) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    ports = clock_ports(netlist, args.clock)
    if not ports:
        print("power_breakdown: no clock port found in the netlist", file=sys.stderr)
        return 1

    split = tuple(args.split)
    table, unmatched, absent, carriers, leaves = breakdown(netlist, cells, power, ports, split)

    # unit table
    units = sorted(table, key=order)
    totals = defaultdict(float)
    print(f"power by unit and class, mW ({args.instances})")
    print(f"  {'unit':<20}" + "".join(f"{name:>15}" for name in CLASSES) + f"{'total':>11}{'share':>8}")
    grand = sum(sum(row.values()) for row in table.values())
    rows = []
    for unit in units:
        row = table[unit]
        total = sum(row.values())
        for name in CLASSES:
            totals[name] += row[name]
        rows.append([unit] + [row[name] for name in CLASSES] + [total])
        print(f"  {unit:<20}" + "".join(f"{row[name]:>15.3f}" for name in CLASSES)
              + f"{total:>11.3f}{100 * total / grand:>7.1f}%")
    print(f"  {'total':<20}" + "".join(f"{totals[name]:>15.3f}" for name in CLASSES) + f"{grand:>11.3f}{100:>7.1f}%")
    print(f"  clock network: {carriers} cells from {', '.join(ports)} to {leaves} register and macro clock pins")
    if unmatched:
        print(f"  {len(unmatched)} instances of the power run are not in the netlist (e.g. {unmatched[0]}), left out")
    if absent:
        print(f"  {len(absent)} netlist instances have no power (e.g. {absent[0]})")

    # against the sign-off
    report = Path(args.report) if args.report else Path(args.instances).resolve().parent.parent / "report.json"
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    print()
    print(f"class totals against the sign-off ({report if figures else 'no report.json found'})")
    print(f"  {'class':<16}{'here':>10}{'sign-off':>10}{'difference':>12}")
    apart = []
    for name in CLASSES + ["total"]:
        here = grand if name == "total" else totals[name]
        theirs = figures.get("power_mw" if name == "total" else SIGNOFF[name])
        if theirs is None:
            print(f"  {name:<16}{here:>10.3f}{'-':>10}{'-':>12}")
            continue
        print(f"  {name:<16}{here:>10.3f}{theirs:>10.3f}{here - theirs:>+12.6f}")
        if abs(here - theirs) > TOLERANCE_MW:
            apart.append(name)

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["unit"] + [f"{name.replace(' ', '_')}_mw" for name in CLASSES] + ["total_mw"])
            for row in rows:
                writer.writerow([row[0]] + [f"{value:.6f}" for value in row[1:]])

    if not figures:
        print(f"power_breakdown: no sign-off figures in {report}, the totals are unchecked", file=sys.stderr)
        return 1
    if apart or unmatched:
        print(f"power_breakdown: does not reconcile with the sign-off ({', '.join(apart) or 'instances'})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
