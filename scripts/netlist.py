# ===========================================================================
# netlist.py : flat gate-level Verilog reader
# ===========================================================================

"""Reads a flat structural netlist of one module: ports, cells and nets.

Only what synthesis and layout write is read: port and wire declarations
and cell instances with named connections. Pin directions come from the
Liberty files given, so that each net knows its driver and its loads.
"""

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, other = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name
        elif constant is not None:
            yield constant
        else:
            yield other


def liberty_directions(paths):
    """Pin directions of every cell in the Liberty files: {cell: {pin: dir}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
    return cells


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}      # port name -> direction
        self.cells = {}      # instance -> (master, {pin: net})
        self.driver = {}     # net -> (instance, pin) or ("port", name)
        self.loads = {}      # net -> [(instance, pin)]
        self.directions = directions
        self.read(path)

    def read(self, path):
        stream = tokens(open(path).read())
        word = next(stream)
        while word != "module":
            word = next(stream)
        next(stream)
        while next(stream) != ";":
            pass
        for word in stream:
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                names = []
                width = None
                for item in stream:
                    if item == ";":
                        break
                    if item == "[":
                        high = int(next(stream))
                        next(stream)
                        low = int(next(stream))
                        next(stream)
                        width = (high, low)
                    elif item != ",":
                        names.append(item)
                if word != "wire":
                    for name in names:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                continue
            master = word
            instance = next(stream)
            pins = {}
            assert next(stream) == "(", instance
            while True:
                item = next(stream)
                if item == ")":
                    break
                if item == ",":
                    continue
                assert item == ".", (instance, item)
                pin = next(stream)
                assert next(stream) == "("
                net = next(stream)
                if net == ")":
                    pins[pin] = None
                    continue
                if net == "{":
                    bits = []
                    for item in stream:
                        if item == "}":
                            break
                        if item != ",":
                            bits.append(item)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    assert next(stream) == ")"
                else:
                    item = next(stream)
                    if item == "[":
                        net = f"{net}[{next(stream)}]"
                        assert next(stream) == "]"
                        item = next(stream)
                    pins[pin] = net
                    assert item == ")", (instance, pin, item)
            assert next(stream) == ";"
            self.cells[instance] = (master, pins)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None or re.fullmatch(r"\d+'[bhd]\w+", net):
                    continue
                if self.direction(master, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.cells[instance][0]

    def pins(self, instance):
        return self.cells[instance][1]

    def direction(self, master, pin):
        kinds = self.directions.get(master, {})
        return kinds.get(pin, kinds.get(pin.split("[")[0]))

    def output_pins(self, instance):
        master = self.master(instance)
        return [pin for pin in self.pins(instance) if self.direction(master, pin) == "output"]

    def input_pins(self, instance):
        master = self.master(instance)
        return [pin for pin in self.pins(instance) if self.direction(master, pin) != "output"]


def liberty_functions(paths):
    """Combinational output functions of every cell: {cell: {pin: Python expression}}."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"I?Q|IQN|int_", text):
                        continue
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, source):
    """Bit-parallel values of every net. source(kind, name, pin) gives the value
    of a port, or of a pin of a cell without a function (registers, macros)."""
    mask = source("mask", None, None)
    values = {"1'b0": 0, "1'b1": mask}
    waiting = {}
    ready = []
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = source("port", port, None)
    for instance, (master, pins) in netlist.cells.items():
        outputs = netlist.output_pins(instance)
        if not outputs:
            continue
        if master not in functions or not all(pin in functions[master] for pin in outputs):
            for pin in outputs:
                if pins[pin] is not None:
                    values[pins[pin]] = source("cell", instance, pin) & mask
            continue
        inputs = [pins[pin] for pin in netlist.input_pins(instance) if pins[pin] is not None]
        waiting[instance] = len(inputs)
    consumers = {}
    for instance in waiting:
        master, pins = netlist.cells[instance]
        for pin in netlist.input_pins(instance):
            net = pins[pin]
            if net is None:
                continue
            consumers.setdefault(net, []).append(instance)
    for instance in waiting:
        master, pins = netlist.cells[instance]
        missing = 0
        for pin in netlist.input_pins(instance):
            net = pins[pin]
            if net is not None and net not in values:
                missing += 1
        waiting[instance] = missing
        if missing == 0:
            ready.append(instance)
    done = set()
    while ready:
        instance = ready.pop()
        if instance in done:
            continue
        done.add(instance)
        master, pins = netlist.cells[instance]
        scope = {"MASK": mask, "ZERO": 0}
        for pin in netlist.input_pins(instance):
            net = pins[pin]
            scope[pin] = values.get(net, 0) if net is not None else 0
        for pin in netlist.output_pins(instance):
            net = pins[pin]
            if net is None:
                continue
            values[net] = eval(functions[master][pin], scope) & mask
            for consumer in consumers.get(net, []):
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
    return values
