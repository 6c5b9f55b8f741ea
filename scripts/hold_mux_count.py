#!/usr/bin/env python3
# ===========================================================================
# hold_mux_count.py : registers holding their own value, by unit
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import PORT, Netlist, Unreadable, bare, connect, load_liberty, owner  # noqa: E402

# Synthesis puts an enable mux right at D. A window of three cells found no
# more holds in the solver and lost two to the logic around the mux.
DEPTH = 2

# A truth table has 2**inputs rows, so a wider window is reported, not read.
MAX_INPUTS = 16

# Synthesis keeps the generic register type in the instance name ($_DFFE_PP_).
ENABLE_NAME = re.compile(r"\$_[A-Z]*E_[PN01]*_?$")


# ---------------------------------------------------------------------------
# Liberty functions over truth tables
# ---------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")


class Function:
    def __init__(self, text):
        self.tokens = FUNCTION_TOKEN.findall(text)

    def evaluate(self, values, full):
        self.values, self.full, self.position = values, full, 0
        result = self.either()
        if self.position != len(self.tokens):
            raise Unreadable(f"cannot read function {' '.join(self.tokens)}")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def either(self):
        result = self.both()
        while self.peek() in ("+", "|"):
            self.position += 1
            result |= self.both()
        return result

    def both(self):
        result = self.exclusive()
        while self.peek() in ("*", "&") or self.peek() not in ("", "+", "|", ")", "^"):
            if self.peek() in ("*", "&"):
                self.position += 1
            result &= self.exclusive()
        return result

    def exclusive(self):
        result = self.single()
        while self.peek() == "^":
            self.position += 1
            result ^= self.single()
        return result

    def single(self):
        word = self.peek()
        self.position += 1
        if word == "!":
            result = self.full & ~self.single()
        elif word == "(":
            result = self.either()
            self.position += 1
        elif word in ("0", "1"):
            result = self.full if word == "1" else 0
        else:
            result = self.values[word]
        while self.peek() == "'":
            self.position += 1
            result = self.full & ~result
        return result


def variable(index, count):
    """Truth table of input index over 2**count rows."""
    width = 1 << index
    pattern = ((1 << width) - 1) << width
    width *= 2
    while width < (1 << count):
        pattern |= pattern << width
        width *= 2
    return pattern


# ---------------------------------------------------------------------------
# D cone of one register
# ---------------------------------------------------------------------------

class Window:
    """The logic at most depth cells back from D, with Q as input 0."""

    def __init__(self, netlist, cells, drivers, functions, data, state, depth):
        self.netlist, self.cells, self.drivers, self.functions = netlist, cells, drivers, functions
        self.state = state
        self.inputs = {}
        self.paths = []
        self.tree = self.expand(data, depth, [])

    def expand(self, net, depth, path):
        if net in self.state:
            self.paths.append(path)
            return ("q", self.state[net])
        if net.startswith("1'b"):
            return ("constant", net.endswith("1"))
        driver = self.drivers.get(net)
        if depth == 0 or driver is None or driver[0] == PORT:
            return ("input", self.inputs.setdefault(net, len(self.inputs) + 1))
        name, pin = driver
        cell, pins = self.netlist.instances[name]
        library = self.cells[cell]
        if library.register or library.macro or library.gate or pin not in library.functions:
            return ("input", self.inputs.setdefault(net, len(self.inputs) + 1))
        step = path + [cell.removeprefix("sg13g2_")]
        arguments = {bare(other): self.expand(source, depth - 1, step)
                     for other, source in pins.items() if other != pin}
        for other, direction in library.directions.items():
            if direction == "input" and other not in arguments:
                arguments[other] = ("input", self.inputs.setdefault(f"{name}/{other}", len(self.inputs) + 1))
        return ("cell", self.functions(cell, pin), arguments)

    def table(self):
        count = len(self.inputs) + 1
        full = (1 << (1 << count)) - 1
        columns = [variable(index, count) for index in range(count)]

        def value(node):
            if node[0] == "q":
                return columns[0] if node[1] else full & ~columns[0]
            if node[0] == "input":
                return columns[node[1]]
            if node[0] == "constant":
                return full if node[1] else 0
            return node[1].evaluate({pin: value(child) for pin, child in node[2].items()}, full)

        return value(self.tree), count

    def verdict(self):
        """hold, other (Q in the window but no hold), wide, or none (Q not in the window)."""
        if not self.paths:
            return "none"
        if len(self.inputs) + 1 > MAX_INPUTS:
            return "wide"
        result, count = self.table()
        even = (1 << (1 << count)) - 1 & ~variable(0, count)
        high = (result >> 1) & even
        low = result & even
        if high != low and not low & ~high:
            return "hold"
        return "other"

    def structure(self):
        shapes = sorted({" < ".join(path) if path else "Q" for path in self.paths})
        return " | ".join(shapes)


def feeds_back(netlist, cells, drivers, data, state):
    """Whether Q reaches D through logic of any depth."""
    seen = set()
    nets = [data]
    while nets:
        net = nets.pop()
        if net in state:
            return True
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == PORT:
            continue
        cell, pins = netlist.instances[driver[0]]
        library = cells[cell]
        if library.register or library.macro or library.gate:
            continue
        nets.extend(source for pin, source in pins.items() if bare(pin) not in library.outputs())
    return False


# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

def count(netlist, cells, depth, split):
    drivers, _ = connect(netlist, cells)
    parsed = {}

    def functions(cell, pin):
        key = (cell, bare(pin))
        if key not in parsed:
            parsed[key] = Function(cells[cell].functions[bare(pin)])
        return parsed[key]

    rows = defaultdict(Counter)
    shapes = Counter()
    examples = defaultdict(list)
    missed = []
    for name, (cell, pins) in netlist.instances.items():
        library = cells[cell]
        if not library.register:
            continue
        unit = owner(name, library, split)
        rows[unit][library.storage] += 1
        if library.storage != "ff":
            continue
        if "D" not in pins:
            raise Unreadable(f"register {name} ({cell}) has no D pin")
        state = {}
        for pin, net in pins.items():
            function = library.functions.get(bare(pin), "")
            if function in ("IQ", "IQN"):
                state[net] = function == "IQ"
        window = Window(netlist, cells, drivers, functions, pins["D"], state, depth)
        verdict = window.verdict()
        if verdict == "none" and not feeds_back(netlist, cells, drivers, pins["D"], state):
            verdict = "every cycle"
        elif verdict == "none":
            verdict = "deeper"
        rows[unit][verdict] += 1
        named = bool(ENABLE_NAME.search(name))
        rows[unit]["enable name"] += named
        if verdict == "hold":
            shapes[window.structure()] += 1
            examples[window.structure()].append(name)
        if named != (verdict == "hold"):
            missed.append((name, verdict, window.structure() if window.paths else "-"))
    return rows, shapes, examples, missed


def main():
    parser = argparse.ArgumentParser(description="Hold multiplexers and registers by unit in a gate-level netlist")
    parser.add_argument("netlist", help="flat synthesized (or routed) netlist")
    parser.add_argument("--liberty", action="append", default=[], help="extra liberty file")
    parser.add_argument("--depth", type=int, default=DEPTH, help=f"cells back from D that are read (default {DEPTH})")
    parser.add_argument("--split", action="append", default=["u_array"], help="instance whose children are units")
    parser.add_argument("--examples", type=int, default=0, help="names shown of each structure and each mismatch")
    parser.add_argument("--expect", type=int, help="fail unless the hold multiplexers total this")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        cells = load_liberty(netlist, args.liberty)
        rows, shapes, examples, missed = count(netlist, cells, args.depth, tuple(args.split))
    except (OSError, Unreadable) as error:
        print(f"hold_mux_count: {error}", file=sys.stderr)
        return 1

    # by unit
    columns = ["ff", "hold", "every cycle", "other", "deeper", "wide", "latch", "enable name"]
    titles = ["flops", "hold mux", "every cycle", "other fb", "deeper fb", "too wide", "latches", "DFFE name"]
    totals = Counter()
    print(f"registers by unit ({args.netlist}, window of {args.depth} cells)")
    print(f"  {'unit':<20}" + "".join(f"{title:>12}" for title in titles))
    for unit in sorted(rows):
        totals.update(rows[unit])
        print(f"  {unit:<20}" + "".join(f"{rows[unit][column]:>12}" for column in columns))
    print(f"  {'total':<20}" + "".join(f"{totals[column]:>12}" for column in columns))

    # structures
    print()
    print("hold multiplexers by structure, from D back to the cell that takes Q")
    for shape, number in shapes.most_common():
        print(f"  {number:>7}  {shape}")
        for name in examples[shape][:args.examples]:
            print(f"           {name}")

    # against the names
    print()
    print(f"registers where the count and the synthesis name disagree: {len(missed)}")
    for verdict, number in Counter(verdict for _, verdict, _ in missed).most_common():
        print(f"  {number:>7}  {verdict}")
    for name, verdict, shape in missed[:args.examples]:
        print(f"           {name}: {verdict} ({shape})")

    if args.expect is not None and totals["hold"] != args.expect:
        print(f"FAIL: {totals['hold']} hold multiplexers, {args.expect} expected")
        return 1
    if args.expect is not None:
        print(f"PASS: {totals['hold']} hold multiplexers as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
