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
whose values match a layout net's is taken from the layout. A net that a new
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

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp|lgcp)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
BUFFER = re.compile(r"sg13g2_buf_")
VECTORS = 16384
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
MAX_SINKS = 8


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

    def signatures(self, functions, scan_enable):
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
            known = self.by_signature.get(value)
            if known is None or (known[1] and not repeated):
                self.by_signature[value] = (net, bool(repeated))

    def match(self, net):
        """Layout net with the function of a reference net, if any."""
        value = self.reference_values.get(net)
        if value is None or net in self.tainted:
            return None
        found = self.by_signature.get(value)
        return found[0] if found else None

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

            reset = min((net for net in resets if all(i in self.places for i in resets[net][:1])),
                        key=lambda net: math.dist(self.places[resets[net][0]], place))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="new reference netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the routed layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of cells and macros")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", help="cone counts of the dry run")
    parser.add_argument("--tcl", help="layout edits")
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    macros = {name for name in directions if not name.startswith("sg13g2_")}
    reference = Netlist(args.reference, directions)
    layout = Netlist(args.layout, directions)
    patch = Patch(reference, layout, read_placement(args.definition), macros)
    patch.signatures(liberty_functions(args.liberty), args.scan_enable)
    patch.build(args.clock, args.reset, args.scan_enable)

    lines = [f"# generated by scripts/eco_patch.py from {args.reference} and {args.layout}",
             f"new registers        {len(patch.new_registers)}",
             f"changed registers    {len(patch.changed_registers)}",
             f"cone gates (shared gates once) {len(patch.gates)}",
             f"new nets             {len(patch.new_nets)}",
             f"cone inputs taken from layout nets of the same function {len(set(patch.matched.values()))}",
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


if __name__ == "__main__":
    main()
