#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py : functional patch from a new reference netlist
# ===========================================================================

"""Edits that carry a new reference netlist's changed logic into a layout.

New registers are those of the reference that the layout lacks, and changed
registers those of both whose next state reads a new register. The fan-in
cone of every input pin of those registers, in the reference, is copied:
register names match between the two netlists, gate and net names don't, so
each cone ends at registers, ports and macros found by name in the layout.
A cone also ends at a reference net whose function an existing layout net
already has: both netlists are simulated on the same 16,384 random values of
every register, port and macro output (scan enable held low), and a net
whose values match a layout net's, and which a SAT solver then proves equal
over the two cones back to registers, ports and macros, is taken from the
layout. A net that a new
register reaches is never matched, since a rare term can hide its
difference, nor is one with fewer than 8 ones or zeros; the reference's
buffers are not copied. The sign-off's equivalence check then proves the
result against the reference.

For each new flop the script also picks its clock and scan chain, from the
layout: the nearest leaf net of the free clock (no clock gate between it and
the clock port) that would still hold at most 8 sinks, and the nearest link
of a chain whose length stays within the longest chain's. The reset comes
from the reset leaf net of the nearest flop that is reset by the same port.

--report writes the counts of the dry run (cone sizes by register) and
--tcl the layout edits, as commands of the layout tool's Tcl.
"""

import argparse
import collections
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, liberty_directions, liberty_functions, simulate  # noqa: E402
import hashlib  # noqa: E402
from pysat.solvers import Solver  # noqa: E402

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp|lgcp)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
BUFFER = re.compile(r"sg13g2_buf_")
VECTORS = 16384
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
MAX_SINKS = 8


def escaped(name):
    """Layout name of a reference name: brackets of a bit stay part of the name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_placement(path):
    """Lower left corner in microns of every placed component of a DEF."""
    places = {}
    scale = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


class Patch:
    def __init__(self, reference, layout, places, macros):
        self.reference = reference
        self.layout = layout
        self.places = places
        self.macros = macros
        self.cells = {}        # reference gate -> new name
        self.nets = {}         # reference net -> layout net
        self.new_nets = []
        self.commands = []
        self.cone_sizes = {}
        self.matched = {}
        self.proven = {}
        self.tables = {}
        self.refuted = 0

    def signatures(self, functions, scan_enable):
        self.scan_enable = scan_enable
        mask = (1 << VECTORS) - 1

        def random_bits(*key):
            seed = hashlib.sha256("/".join(key).encode()).digest()
            return int.from_bytes(hashlib.shake_256(seed).digest(VECTORS // 8), "little")

        def source(kind, name, pin):
            if kind == "mask":
                return mask
            if kind == "port":
                return 0 if name == scan_enable else random_bits("port", name)
            if pin == "Q_N":
                return ~random_bits("cell", name, "Q") & mask
            return random_bits("cell", name, pin)

        self.functions = functions
        self.source = source
        self.reference_values = simulate(self.reference, functions, source)
        layout_values = simulate(self.layout, functions, source)
        self.by_signature = {}
        self.tainted = set()
        new, _ = self.registers()
        stack = [self.reference.pins(i)[pin] for i in new for pin in self.reference.output_pins(i)]
        while stack:
            net = stack.pop()
            if net in self.tainted:
                continue
            self.tainted.add(net)
            for instance, pin in self.reference.loads.get(net, []):
                if instance != "port" and not self.sequential(self.reference, instance):
                    stack.extend(self.reference.pins(instance)[out] for out in self.reference.output_pins(instance))
        for net in sorted(layout_values):
            value = layout_values[net]
            ones = bin(value).count("1")
            if ones < 8 or ones > VECTORS - 8:
                continue
            source_cell = self.layout.driver.get(net, ("port", net))[0]
            repeated = source_cell != "port" and REPEATER.match(self.layout.master(source_cell))
            self.by_signature.setdefault(value, []).append((bool(repeated), net))
        for candidates in self.by_signature.values():
            candidates.sort()

    def match(self, net):
        """Layout net with the function of a reference net, if any."""
        if net in self.proven:
            return self.proven[net]
        value = self.reference_values.get(net)
        found = None
        if value is not None and net not in self.tainted:
            for _, candidate in self.by_signature.get(value, [])[:4]:
                if self.prove_equal(net, candidate):
                    found = candidate
                    break
                self.refuted += 1
        self.proven[net] = found
        return found

    # ---------------------------------------------------------------------
    # Proof of a match
    # ---------------------------------------------------------------------

    def truth_clauses(self, master, pin, inputs, output):
        """Clauses of one cell output from its truth table."""
        key = (master, pin, len(inputs))
        if key not in self.tables:
            names = [name for name, _ in inputs]
            rows = []
            for row in range(1 << len(names)):
                scope = {"MASK": 1, "ZERO": 0}
                scope.update({name: (row >> index) & 1 for index, name in enumerate(names)})
                rows.append(eval(self.functions[master][pin], scope) & 1)
            self.tables[key] = rows
        clauses = []
        for row, value in enumerate(self.tables[key]):
            clause = [-literal if (row >> index) & 1 else literal for index, (_, literal) in enumerate(inputs)]
            clauses.append(clause + [output if value else -output])
        return clauses

    def encode(self, netlist, net, tag, variables, clauses):
        """Literal of a net: a source is shared by name, a gate output is encoded."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in variables:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if current in ("1'b0", "1'b1"):
                literal = len(variables) + 1
                variables[(tag, current)] = literal
                clauses.append([literal if current == "1'b1" else -literal])
                stack.pop()
                continue
            if source is None or source[0] == "port" or source[0] not in netlist.cells or \
                    netlist.master(source[0]) not in self.functions or \
                    source[1] not in self.functions[netlist.master(source[0])]:
                if source is None:
                    key = ("undriven", tag, current)
                elif source[0] == "port":
                    key = ("port", source[1])
                else:
                    key = ("cell", source[0], source[1])
                if key == ("port", self.scan_enable):
                    literal = len(variables) + 1
                    clauses.append([-literal])
                elif key not in variables:
                    literal = len(variables) + 1
                    variables[key] = literal
                else:
                    literal = variables[key]
                variables[(tag, current)] = literal
                stack.pop()
                continue
            instance, pin = source
            inputs = [(name, netlist.pins(instance)[name]) for name in netlist.input_pins(instance)
                      if netlist.pins(instance)[name] is not None]
            missing = [other for _, other in inputs if (tag, other) not in variables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            output = len(variables) + 1
            variables[(tag, current)] = output
            clauses.extend(self.truth_clauses(netlist.master(instance), pin,
                                              [(name, variables[(tag, other)]) for name, other in inputs], output))
        return variables[(tag, net)]

    def prove_equal(self, reference_net, layout_net):
        variables, clauses = {}, []
        left = self.encode(self.reference, reference_net, "reference", variables, clauses)
        right = self.encode(self.layout, layout_net, "layout", variables, clauses)
        with Solver(name="cadical153", bootstrap_with=clauses) as solver:
            # The nets differ if some assignment sets one and clears the other.
            return not solver.solve(assumptions=[left, -right]) and not solver.solve(assumptions=[-left, right])

    def resolve(self, net):
        """The net behind a chain of the reference's buffers."""
        ref = self.reference
        while True:
            source = ref.driver.get(net)
            if source is None or source[0] == "port" or not BUFFER.match(ref.master(source[0])):
                return net
            net = ref.pins(source[0])["A"]

    def sequential(self, netlist, instance):
        master = netlist.master(instance)
        return bool(SEQUENTIAL.match(master)) or master in self.macros

    # ---------------------------------------------------------------------
    # Registers
    # ---------------------------------------------------------------------

    def registers(self):
        ref = self.reference
        new = sorted(i for i in ref.cells if self.sequential(ref, i) and i not in self.layout.cells)
        changed = set()
        queue = [ref.pins(i)[pin] for i in new for pin in ref.output_pins(i)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in ref.loads.get(net, []):
                if instance == "port":
                    sys.exit(f"eco_patch: new register output reaches port {pin}, which the patch does not handle")
                if self.sequential(ref, instance):
                    if instance not in new:
                        changed.add(instance)
                    continue
                queue.extend(ref.pins(instance)[out] for out in ref.output_pins(instance))
        return new, sorted(changed)

    # ---------------------------------------------------------------------
    # Cones
    # ---------------------------------------------------------------------

    def boundary(self, net):
        """Layout net of a reference net that a register, macro or port drives."""
        ref, lay = self.reference, self.layout
        source = ref.driver.get(net)
        if source is None:
            sys.exit(f"eco_patch: reference net {net} has no driver")
        instance, pin = source
        if instance == "port":
            return pin
        if instance not in lay.cells:
            return None
        layout_net = lay.pins(instance).get(pin)
        if layout_net is None:
            sys.exit(f"eco_patch: {instance} has no pin {pin} in the layout")
        return layout_net

    def cone(self, net, members):
        """Gates of the reference behind a net, up to registers, macros and ports."""
        ref = self.reference
        stack = [net]
        while stack:
            current = self.resolve(stack.pop())
            source = ref.driver.get(current)
            if source is None or source[0] == "port" or self.sequential(ref, source[0]):
                continue
            if self.match(current) is not None:
                continue
            if source[0] in members:
                continue
            members.add(source[0])
            stack.extend(ref.pins(source[0])[pin] for pin in ref.input_pins(source[0]))
        return members

    def layout_net(self, net):
        net = self.resolve(net)
        if net in self.nets:
            return self.nets[net]
        ref = self.reference
        found = self.match(net)
        if found is not None:
            self.nets[net] = found
            self.matched[net] = found
            return found
        source = ref.driver.get(net)
        if source is not None and source[0] != "port" and not self.sequential(ref, source[0]):
            name = f"eco_net_{len(self.new_nets)}"
        elif source is not None and source[0] != "port" and source[0] not in self.layout.cells:
            name = net
        else:
            name = self.boundary(net)
            self.nets[net] = name
            return name
        self.new_nets.append(name)
        self.nets[net] = name
        self.commands.append(f"make_net {{{name}}}")
        return name

    # ---------------------------------------------------------------------
    # Layout choices for new flops
    # ---------------------------------------------------------------------

    def free_clock_leaves(self, clock_port):
        """Leaf nets of the clock tree with no clock gate above them, and their sinks."""
        lay = self.layout
        leaves = {}
        stack = [clock_port]
        while stack:
            net = stack.pop()
            sinks = []
            for instance, pin in lay.loads.get(net, []):
                if instance == "port":
                    continue
                master = lay.master(instance)
                if REPEATER.match(master) and pin == "A":
                    stack.extend(lay.pins(instance)[out] for out in lay.output_pins(instance))
                else:
                    sinks.append((instance, pin))
            if sinks:
                leaves[net] = sinks
        return leaves

    def reset_leaves(self, reset_port):
        """Nets that reach the reset port through buffers alone, with their flop loads."""
        lay = self.layout
        leaves = {}
        stack = [reset_port]
        while stack:
            net = stack.pop()
            for instance, pin in lay.loads.get(net, []):
                if instance == "port":
                    continue
                master = lay.master(instance)
                if master.startswith("sg13g2_buf") and pin == "A":
                    stack.extend(lay.pins(instance)[out] for out in lay.output_pins(instance))
                elif pin == "RESET_B":
                    leaves.setdefault(net, []).append(instance)
        return leaves

    def nearest_with_room(self, leaves, place, extra):
        """Nearest net of the given ones whose loads stay within the fanout limit."""
        best = None
        for net, cells in leaves.items():
            if len(self.layout.loads.get(net, [])) + extra.get(net, 0) >= MAX_SINKS:
                continue
            placed = [self.places[i] for i in cells if i in self.places]
            if not placed:
                continue
            distance = min(math.dist(point, place) for point in placed)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            sys.exit("eco_patch: no net with room for another load")
        return best[1]

    def chains(self):
        """Scan chains of the layout from their input ports: lists of (flop, its SCD net)."""
        lay = self.layout
        result = {}
        for port in sorted(p for p in lay.ports if p.startswith("scan_in[")):
            index = int(port[8:-1])
            net, links, seen = port, [], set()
            while True:
                found = []
                stack = [net]
                while stack:
                    current = stack.pop()
                    for instance, pin in lay.loads.get(current, []):
                        if instance == "port":
                            if pin.startswith("scan_out["):
                                found.append(("port", pin, current))
                            continue
                        master = lay.master(instance)
                        if pin == "SCD":
                            found.append(("flop", instance, current))
                        elif REPEATER.match(master) and pin == "A":
                            stack.extend(lay.pins(instance)[out] for out in lay.output_pins(instance))
                if len(found) != 1 or found[0][0] == "port" or found[0][1] in seen:
                    break
                _, flop, scd_net = found[0]
                seen.add(flop)
                links.append((flop, scd_net))
                net = lay.pins(flop)["Q"]
            result[index] = links
        return result

    # ---------------------------------------------------------------------
    # Patch
    # ---------------------------------------------------------------------

    def build(self, clock_port, reset_port, scan_enable):
        ref, lay = self.reference, self.layout
        new, changed = self.registers()
        self.new_registers, self.changed_registers = new, changed

        # Gates of every cone, shared gates copied once
        gates = set()
        for register in new + changed:
            members = set()
            for pin in ref.input_pins(register):
                if pin == "CLK":
                    continue
                self.cone(ref.pins(register)[pin], members)
            self.cone_sizes[register] = len(members)
            gates |= members
        self.gates = sorted(gates)

        for index, gate in enumerate(self.gates):
            name = f"eco_cell_{index}"
            self.cells[gate] = name
            self.commands.append(f"make_instance {{{name}}} {ref.master(gate)}")
        for gate in self.gates:
            for pin, net in ref.pins(gate).items():
                if net is None:
                    continue
                if re.fullmatch(r"\d+'[bh]\w+", net):
                    sys.exit(f"eco_patch: {gate}/{pin} is tied to a constant, which the patch does not handle")
                self.commands.append(f"connect_pin {{{self.layout_net(net)}}} {{{self.cells[gate]}/{pin}}}")

        # New flops become scan flops, on a free-clock leaf with room
        leaves = self.free_clock_leaves(clock_port)
        resets = self.reset_leaves(reset_port)
        chains = self.chains()
        longest = max(len(links) for links in chains.values())
        self.flop_choices = {}
        scan_enables = {}
        extra = {}
        enable_leaves = {}
        for net, loads in lay.loads.items():
            flops = [i for i, p in loads if p == "SCE"]
            if flops:
                enable_leaves[net] = flops
        for register in new:
            master = ref.master(register)
            if master not in SCAN_TWIN:
                sys.exit(f"eco_patch: no scan twin for {master} of {register}")
            self.commands.append(f"make_instance {{{register}}} {SCAN_TWIN[master]}")
            for pin, net in ref.pins(register).items():
                if pin in ("CLK", "RESET_B"):
                    continue
                self.commands.append(f"connect_pin {{{self.layout_net(net)}}} {{{register}/{pin}}}")
        for register in changed:
            old = lay.pins(register)["D"]
            self.commands.append(f"disconnect_pin {{{old}}} {{{register}/D}}")
            self.commands.append(f"connect_pin {{{self.layout_net(ref.pins(register)['D'])}}} {{{register}/D}}")
            self.dead_nets = getattr(self, "dead_nets", []) + [old]

        # Each new flop goes to the leaf nearest the layout cells its cone reads.
        for register in new:
            anchors = []
            for net in self.boundary_nets_of(register):
                source = lay.driver.get(net)
                if source and source[0] != "port" and source[0] in self.places:
                    anchors.append(self.places[source[0]])
            for instance, pin in ref.loads.get(ref.pins(register)["Q"], []):
                if instance in lay.cells and instance in self.places:
                    anchors.append(self.places[instance])
            if not anchors:
                sys.exit(f"eco_patch: no placed cell near {register}")
            target = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

            def leaf_place(net):
                sinks = [self.places[i] for i, _ in leaves[net] if i in self.places]
                return (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))

            candidates = [net for net, sinks in leaves.items()
                          if net != clock_port and len(sinks) < MAX_SINKS
                          and all(i not in lay.cells or re.match(r"sg13g2_s?df", lay.master(i))
                                  for i, _ in sinks)]
            leaf = min(candidates, key=lambda net: math.dist(leaf_place(net), target))
            leaves[leaf].append((register, "CLK"))
            place = leaf_place(leaf)
            self.commands.append(f"connect_pin {{{leaf}}} {{{register}/CLK}}")

            reset = self.nearest_with_room(resets, place, extra)
            extra[reset] = extra.get(reset, 0) + 1
            self.commands.append(f"connect_pin {{{reset}}} {{{register}/RESET_B}}")

            link = None
            for index, links in sorted(chains.items()):
                if len(links) + 1 > longest:
                    continue
                for position, (flop, scd_net) in enumerate(links):
                    if flop not in self.places:
                        continue
                    distance = math.dist(self.places[flop], place)
                    if link is None or distance < link[0]:
                        link = (distance, index, position, flop, scd_net)
            _, index, position, flop, scd_net = link
            q_net = self.layout_net(ref.pins(register)["Q"])
            self.commands.append(f"connect_pin {{{scd_net}}} {{{register}/SCD}}")
            self.commands.append(f"disconnect_pin {{{scd_net}}} {{{flop}/SCD}}")
            self.commands.append(f"connect_pin {{{q_net}}} {{{flop}/SCD}}")
            enable = scan_enables[flop] if flop in scan_enables else lay.pins(flop)["SCE"]
            if len(lay.loads.get(enable, [])) + extra.get(enable, 0) >= MAX_SINKS:
                enable = self.nearest_with_room(enable_leaves, place, extra)
            extra[enable] = extra.get(enable, 0) + 1
            scan_enables[register] = enable
            self.commands.append(f"connect_pin {{{enable}}} {{{register}/SCE}}")
            chains[index].insert(position, (register, scd_net))
            chains[index][position + 1] = (flop, q_net)
            self.flop_choices[register] = (leaf, len(leaves[leaf]), reset, index, flop, place)
            self.places[register] = place

        self.chain_lengths = {index: len(links) for index, links in chains.items()}

        # Gates start at the mean place of the cells they connect to: the
        # drivers of the layout nets that they read, the registers that they
        # feed, and the other copied gates.
        fixed = {}
        for gate in self.gates:
            points = []
            for pin, net in ref.pins(gate).items():
                if net is None:
                    continue
                layout_net = self.nets.get(self.resolve(net))
                source = lay.driver.get(layout_net) if layout_net else None
                if source and source[0] != "port" and source[0] in self.places:
                    points.append(self.places[source[0]])
                for other, other_pin in ref.loads.get(net, []):
                    if other != "port" and self.sequential(ref, other) and other in self.places:
                        points.append(self.places[other])
            fixed[gate] = points
        neighbours = {gate: set() for gate in self.gates}
        for gate in self.gates:
            for pin, net in ref.pins(gate).items():
                if net is None:
                    continue
                net = self.resolve(net)
                source = ref.driver.get(net)
                others = [source[0]] if source else []
                others += [other for other, _ in ref.loads.get(net, [])]
                for other in others:
                    if other in neighbours and other != gate:
                        neighbours[gate].add(other)
        places = {gate: self.mean(points) for gate, points in fixed.items() if points}
        for _ in range(8):
            for gate in self.gates:
                points = fixed[gate] + [places[other] for other in neighbours[gate] if other in places]
                if points:
                    places[gate] = self.mean(points)
        for gate in self.gates:
            if gate not in places:
                sys.exit(f"eco_patch: {gate} connects to no placed cell")
            x, y = places[gate]
            self.commands.append(f"place_inst -name {{{self.cells[gate]}}} -location {{{x:.3f} {y:.3f}}}")
        for register in new:
            x, y = self.places[register]
            self.commands.append(f"place_inst -name {{{register}}} -location {{{x:.3f} {y:.3f}}}")

    def verify(self):
        """Simulates the patched layout netlist and compares every input of
        the new and changed registers with the reference's."""
        lay = self.layout
        cells = {name: (master, dict(pins)) for name, (master, pins) in lay.cells.items()}
        for command in self.commands:
            words = re.findall(r"\{([^{}]*)\}|(\S+)", command)
            words = [a or b for a, b in words]
            if words[0] == "make_instance":
                cells[words[1]] = (words[2], {})
            elif words[0] in ("connect_pin", "disconnect_pin"):
                instance, pin = words[2].rsplit("/", 1)
                if words[0] == "connect_pin":
                    cells[instance][1][pin] = words[1]
                else:
                    cells[instance][1].pop(pin, None)
        patched = Netlist.__new__(Netlist)
        patched.ports, patched.cells, patched.directions = lay.ports, cells, lay.directions
        patched.driver, patched.loads = {}, {}
        values = simulate(patched, self.functions, self.source)
        faults = []
        for register in self.new_registers + self.changed_registers:
            for pin in self.reference.input_pins(register):
                if pin == "CLK":
                    continue
                expected = self.reference_values.get(self.resolve(self.reference.pins(register)[pin]))
                found = values.get(cells[register][1].get(pin))
                if pin == "RESET_B":
                    expected = self.reference_values.get(self.reference.pins(register)[pin])
                if expected is None or found != expected:
                    faults.append(f"{register}/{pin}")
        return faults

    @staticmethod
    def mean(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def boundary_nets_of(self, register):
        ref = self.reference
        members = set()
        result = set()
        for pin in ref.input_pins(register):
            if pin in ("CLK", "RESET_B"):
                continue
            self.cone(ref.pins(register)[pin], members)
            result.add(ref.pins(register)[pin])
        for gate in members:
            for pin in ref.input_pins(gate):
                result.add(ref.pins(gate)[pin])
        result = {self.resolve(net) for net in result}
        return [self.nets[net] for net in result if net in self.nets and self.nets[net] in self.layout.driver]


def compare(patch, routed):
    """Every input pin of a register or macro of the reference, but the clock,
    against the same pin of the routed netlist, on the patch's random values."""
    ref = patch.reference
    values = simulate(routed, patch.functions, patch.source)
    compared, faults = 0, []
    for instance in sorted(ref.cells):
        if not patch.sequential(ref, instance):
            continue
        if instance not in routed.cells:
            faults.append(f"{instance} is missing")
            continue
        for pin in ref.input_pins(instance):
            if pin in ("CLK", "A_CLK", "B_CLK") or ref.pins(instance)[pin] is None:
                continue
            expected = patch.reference_values.get(ref.pins(instance)[pin])
            found = values.get(routed.pins(instance).get(pin))
            compared += 1
            if expected is None or expected != found:
                faults.append(f"{instance}/{pin}")
    for fault in faults[:20]:
        print(f"eco_patch: differs: {fault}")
    print(f"eco_patch: {compared - len(faults)} of {compared} register and macro inputs equal the reference's "
          f"on {VECTORS} random vectors")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="new reference netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the routed layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of cells and macros")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--compare", help="a routed netlist of the patched layout, to compare with the "
                        "reference at every register and macro input instead of writing a patch")
    parser.add_argument("--report", help="cone counts of the dry run")
    parser.add_argument("--tcl", help="layout edits")
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    macros = {name for name in directions if not name.startswith("sg13g2_")}
    reference = Netlist(args.reference, directions)
    layout = Netlist(args.layout, directions)
    patch = Patch(reference, layout, read_placement(args.definition), macros)
    patch.signatures(liberty_functions(args.liberty), args.scan_enable)
    if args.compare:
        sys.exit(compare(patch, Netlist(args.compare, directions)))
    patch.build(args.clock, args.reset, args.scan_enable)
    faults = patch.verify()
    if faults:
        sys.exit(f"eco_patch: the patched layout netlist differs from the reference at {len(faults)} register "
                 f"inputs, such as {', '.join(faults[:6])}")
    print("eco_patch: every input of the new and changed registers equals the reference's on "
          f"{VECTORS} random vectors")

    lines = [f"# generated by scripts/eco_patch.py from {args.reference} and {args.layout}",
             f"new registers        {len(patch.new_registers)}",
             f"changed registers    {len(patch.changed_registers)}",
             f"cone gates (shared gates once) {len(patch.gates)}",
             f"new nets             {len(patch.new_nets)}",
             f"cone inputs taken from layout nets of the same function {len(set(patch.matched.values()))}",
             f"signature matches that the SAT solver refuted {patch.refuted}",
             "", "register                                  cone gates"]
    for register in patch.new_registers + patch.changed_registers:
        kind = "new" if register in patch.new_registers else "changed"
        lines.append(f"{register:<44} {patch.cone_sizes[register]:5d}  {kind}")
    lines += ["", "new flop                                  clock leaf (sinks after)  chain  beside"]
    for register, (leaf, sinks, reset, chain, flop, _) in patch.flop_choices.items():
        lines.append(f"{register:<44} {leaf} ({sinks})  {chain}  {flop}")
    lengths = patch.chain_lengths
    lines.append("")
    lines.append(f"chains after the patch: {min(lengths.values())} to {max(lengths.values())} flops")
    cells = collections.Counter(reference.master(gate) for gate in patch.gates)
    lines.append("cone gates by cell: " + ", ".join(f"{name} {count}" for name, count in sorted(cells.items())))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        open(args.report, "w").write(text)
    if args.tcl:
        # Brackets of bit names are part of the database's names.
        with open(args.tcl, "w") as out:
            out.write(f"# generated by scripts/eco_patch.py from {args.reference} and {args.layout}\n")
            out.write("set eco_dead_nets {" + " ".join(f"{{{net}}}" for net in getattr(patch, "dead_nets", [])) + "}\n")
            out.write("set eco_new_cells {" + " ".join(f"{{{name}}}" for name in
                      list(patch.cells.values()) + patch.new_registers) + "}\n")
            out.write("set eco_new_flops {" + " ".join(f"{{{name}}}" for name in patch.new_registers) + "}\n")
            out.write("set eco_new_nets {" + " ".join(f"{{{name}}}" for name in patch.new_nets) + "}\n")
            touched = sorted({re.match(r"\S+ \{([^}]*)\}", command).group(1) for command in patch.commands
                              if command.startswith(("connect_pin", "disconnect_pin"))})
            held = sorted({choice[0] for choice in patch.flop_choices.values()} |
                          {choice[2] for choice in patch.flop_choices.values()})
            out.write("set eco_held_nets {" + " ".join(f"{{{name}}}" for name in held) + "}\n")
            out.write("set eco_touched_nets {" + " ".join(f"{{{name}}}" for name in touched) + "}\n")
            out.write("\n".join(patch.commands) + "\n")
        text = open(args.tcl).read()
        text = re.sub(r"\{([^{}]*)\}", lambda match: "{" + escaped(match.group(1)) + "}", text)
        open(args.tcl, "w").write(text)


if __name__ == "__main__":
    main()
