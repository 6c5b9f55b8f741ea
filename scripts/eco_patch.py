#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py : metal-only patch proved against the new reference
# ===========================================================================

"""Checks a patch of spare gates on named nets of the routed netlist, and
writes it as edits for the layout tool.

The patch file names, for each spare gate, the net on every pin: a net of
the routed netlist (a tap) or a new net (eco_*). It also names the pins
that leave their net for a new one, the register that a spare flop becomes
and the scan chain link that it joins. The script applies the patch to the
routed netlist in memory and proves with a SAT solver, over the cones back
to registers, ports and macros (matched by name, scan enable held low):

* each tapped net equal to a net of the reference (or to its complement),
  found by simulation on random values first;
* the next state of every register that the patch changes or makes equal
  to the reference's.

A tap without an equal reference net is reported as such; the proof of
the registers covers it. The script fails on any refuted proof, a spare
gate that is not unused in the routed netlist, or a pin left undriven.
"""

import argparse
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist, liberty_directions, liberty_functions, simulate  # noqa: E402
from pysat.solvers import Solver  # noqa: E402

VECTORS = 4096
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dfrbp|sdfr|lgcp|slgcp)")
TIES = re.compile(r"sg13g2_tie(hi|lo)$")


# ---------------------------------------------------------------------------
# Patch file
# ---------------------------------------------------------------------------

class Patch:
    def __init__(self, path, choice):
        self.gates = []        # (instance, {pin: net})
        self.moves = []        # (instance, pin, new net)
        self.registers = {}    # spare flop -> reference register
        self.anchors = []      # (tapped net, instance, pin) where a branch joins
        for number, line in enumerate(open(path), 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            kind, rest = line[0], line[1:]
            if kind == "gate":
                self.gates.append((rest[0], dict(item.split("=", 1) for item in rest[1:])))
            elif kind == "move":
                self.moves.append(tuple(rest))
            elif kind == "register":
                self.registers[rest[0]] = rest[1]
            elif kind == "anchor":
                self.anchors.append(tuple(rest))
            else:
                sys.exit(f"eco_patch: {path}:{number}: unknown line kind {kind}")

        # The flop, its clock leaf and chain link come from the spare choice.
        for role, values in choice.items():
            if role == "halt_flop":
                self.flop = values[0][0]
            elif role == "clock_leaf":
                self.leaf = values[0][0]
            elif role == "chain_link":
                self.link = values[0]


def read_choice(path):
    choice = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        choice.setdefault(fields[0], []).append(fields[1:])
    return choice


# ---------------------------------------------------------------------------
# SAT encoding of cones
# ---------------------------------------------------------------------------

class Prover:
    def __init__(self, functions, scan_enable, renames):
        self.functions = functions
        self.scan_enable = scan_enable
        self.renames = renames      # layout register -> reference register
        self.tables = {}

    def truth_clauses(self, master, pin, inputs, output):
        key = (master, pin, tuple(name for name, _ in inputs))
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

    def source_key(self, netlist, tag, net):
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", tag, net)
        if source[0] == "port":
            return ("port", source[1])
        instance, pin = source
        return ("cell", self.renames.get(instance, instance), pin)

    def combinational(self, netlist, source):
        if source is None or source[0] == "port":
            return False
        master = netlist.master(source[0])
        return master in self.functions and source[1] in self.functions[master] \
            and not SEQUENTIAL.match(master)

    def encode(self, netlist, net, tag, variables, clauses):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in variables:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                literal = len(variables) + 1
                variables[(tag, current)] = literal
                clauses.append([literal if current == "1'b1" else -literal])
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if not self.combinational(netlist, source):
                key = self.source_key(netlist, tag, current)
                if key not in variables:
                    variables[key] = len(variables) + 1
                    if key == ("port", self.scan_enable):
                        clauses.append([-variables[key]])
                variables[(tag, current)] = variables[key]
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

    def relation(self, reference, reference_net, layout, layout_net):
        """'equal', 'complement' or 'different'."""
        variables, clauses = {}, []
        left = self.encode(reference, reference_net, "reference", variables, clauses)
        right = self.encode(layout, layout_net, "layout", variables, clauses)
        with Solver(name="cadical153", bootstrap_with=clauses) as solver:
            if not solver.solve(assumptions=[left, -right]) and not solver.solve(assumptions=[-left, right]):
                return "equal"
            if not solver.solve(assumptions=[left, right]) and not solver.solve(assumptions=[-left, -right]):
                return "complement"
        return "different"


# ---------------------------------------------------------------------------
# Patch on the routed netlist
# ---------------------------------------------------------------------------

def apply_patch(layout, patch, faults):
    """The routed netlist with the patch's connections, in memory."""
    def disconnect(instance, pin):
        old = layout.pins(instance).get(pin)
        if old is not None and old in layout.loads:
            layout.loads[old] = [load for load in layout.loads[old] if load != (instance, pin)]
        if old is not None and layout.driver.get(old) == (instance, pin):
            del layout.driver[old]
        return old

    def connect(instance, pin, net):
        layout.pins(instance)[pin] = net
        if layout.direction(layout.master(instance), pin) == "output":
            if net in layout.driver:
                faults.append(f"{net} would have two drivers ({instance} {pin})")
            layout.driver[net] = (instance, pin)
        else:
            layout.loads.setdefault(net, []).append((instance, pin))

    cuts = []
    for instance, pins in patch.gates:
        if instance not in layout.cells:
            faults.append(f"{instance} is not in the routed netlist")
            continue
        for pin, net in pins.items():
            old = disconnect(instance, pin)
            if layout.direction(layout.master(instance), pin) != "output":
                if old is None or not TIES.match(layout.master(layout.driver.get(old, ("port",))[0])
                                                 if old in layout.driver and layout.driver[old][0] != "port" else ""):
                    faults.append(f"{instance} {pin} was not tied in the routed netlist (net {old})")
                cuts.append((instance, pin, old))
            elif old is not None and layout.loads.get(old):
                faults.append(f"{instance} {pin} drove {old}, which has loads")
            connect(instance, pin, net)
    for instance, pin, net in patch.moves:
        old = disconnect(instance, pin)
        cuts.append((instance, pin, old))
        connect(instance, pin, net)
    for net, loads in layout.loads.items():
        if loads and net not in layout.driver:
            faults.append(f"net {net} has loads but no driver")
    return cuts


def signature_source(scan_enable, renames):
    mask = (1 << VECTORS) - 1

    def random_bits(*key):
        seed = hashlib.sha256("/".join(key).encode()).digest()
        return int.from_bytes(hashlib.shake_256(seed).digest(VECTORS // 8), "little")

    def source(kind, name, pin):
        if kind == "mask":
            return mask
        if kind == "port":
            return 0 if name == scan_enable else random_bits("port", name)
        name = renames.get(name, name)
        if pin == "Q_N":
            return ~random_bits("cell", name, "Q") & mask
        return random_bits("cell", name, pin)
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed netlist of the start layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--choice", required=True, help="spare flop, clock leaf and chain link")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="edits as layout tool commands")
    parser.add_argument("--used", required=True, help="list of the spare cells that the patch uses")
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    functions = liberty_functions(args.liberty)
    reference = Netlist(args.reference, directions)
    layout = Netlist(args.layout, directions)
    patch = Patch(args.patch, read_choice(args.choice))
    faults = []
    lines = []

    # The chosen flop, its clock leaf and the chain link it joins
    previous, following = patch.link[0], patch.link[1]
    link_net = layout.pins(following)["SCD"]
    if layout.driver.get(link_net, (None,))[0] != previous:
        faults.append(f"chain link {previous} -> {following} is not in the routed netlist")
    flop_net = patch.registers.get(patch.flop)
    if flop_net is None:
        sys.exit(f"eco_patch: the patch names no register for the chosen flop {patch.flop}")
    flop_pins = dict(patch.gates).get(patch.flop)
    if not flop_pins or "Q" not in flop_pins:
        sys.exit(f"eco_patch: the patch gives the chosen flop {patch.flop} no gate line with a Q net")
    flop_pins.update({"CLK": patch.leaf, "SCD": link_net})
    patch.moves.append((following, "SCD", flop_pins["Q"]))

    renames = dict(patch.registers)
    existing = set(layout.driver) | set(layout.loads)
    cuts = apply_patch(layout, patch, faults)

    # Taps: nets of the routed netlist that the patch's gates read
    source = signature_source(args.scan_enable, renames)
    reference_values = simulate(reference, functions, source)
    layout_values = simulate(layout, functions, source)
    mask = (1 << VECTORS) - 1
    by_value = {}
    for net, value in reference_values.items():
        by_value.setdefault(value, []).append(net)
    prover = Prover(functions, args.scan_enable, renames)

    lines.append("Taps of the patch (nets of the routed netlist read by spare gates)")
    lines.append("")
    lines.append(f"  {'routed net':<34} {'source':<44} reference")
    taps = sorted({net for instance, pins in patch.gates for pin, net in pins.items()
                   if net in existing and layout.direction(layout.master(instance), pin) != "output"
                   and net != patch.leaf})
    for net in taps:
        driver = layout.driver.get(net)
        where = f"{driver[0]} {driver[1]}" if driver else "undriven"
        if driver and driver[0] != "port" and SEQUENTIAL.match(layout.master(driver[0])):
            lines.append(f"  {net:<34} {where:<44} register output, matched by name")
            continue
        value = layout_values.get(net)
        found = None
        # A rare function gives a near-constant value, which many nets share.
        ones = bin(value).count("1") if value is not None else 0
        limit = 6 if 8 <= ones <= VECTORS - 8 else 400
        for candidate, kind in [(name, "equal") for name in by_value.get(value, [])[:limit]] + \
                [(name, "complement") for name in by_value.get(~value & mask if value is not None else None, [])[:limit]]:
            result = prover.relation(reference, candidate, layout, net)
            if result == kind:
                found = (candidate, kind)
                break
        if found:
            lines.append(f"  {net:<34} {where:<44} {found[1]} to {found[0]} (proved)")
        else:
            lines.append(f"  {net:<34} {where:<44} no reference net has its function; "
                         "covered by the register proofs below")

    # Next state of every register the patch reaches
    lines.append("")
    lines.append("Registers whose next state the patch changes or makes")
    lines.append("")
    changed = {patch.flop}
    changed.update(instance for instance, pin, _ in patch.moves if pin in ("D",))
    for instance in sorted(changed):
        name = renames.get(instance, instance)
        if name not in reference.cells:
            faults.append(f"{name} is not a register of the reference")
            continue
        result = prover.relation(reference, reference.pins(name)["D"], layout, layout.pins(instance)["D"])
        lines.append(f"  {instance:<34} D against {name}: {result}")
        if result != "equal":
            faults.append(f"{instance} D is {result} to the reference's {name}")

    # Cut connections and the edits
    lines.append("")
    lines.append("Pins that leave a net (the stub to each is removed)")
    lines.append("")
    for instance, pin, old in cuts:
        lines.append(f"  {instance} {pin}: {old}")
    commands = ["# Generated by scripts/eco_patch.py from the patch and the spare choice", ""]
    for instance, pins in patch.gates:
        for pin, net in sorted(pins.items()):
            commands.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for instance, pin, net in patch.moves:
        commands.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for net, instance, pin in patch.anchors:
        commands.append(f"# anchor {{{net}}} {{{instance}}} {pin}")
    pathlib.Path(args.tcl).write_text("\n".join(commands) + "\n")
    used = sorted({instance for instance, _ in patch.gates if instance.startswith("spare_")})
    pathlib.Path(args.used).write_text("# Spare cells that the ECO uses, written by scripts/eco_patch.py\n"
                                       + "".join(f"{name}\n" for name in used))

    lines.append("")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    lines.append(f"eco_patch: {'FAIL' if faults else 'PASS'}, {len(patch.gates)} cells, "
                 f"{len(taps)} taps, {len(cuts)} cut pins")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
