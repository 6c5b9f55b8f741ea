#!/usr/bin/env python3
# ===========================================================================
# chains.py : scan chains of a netlist, for the shift bench
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")
LOCKUP = "sg13g2_dllrq_1"
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]$")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    """Instances of the first module of a flat netlist, with their pin connections."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.masters, self.pins, self.loads, self.widths = {}, {}, {}, {}
        tokens = [token for token in TOKEN.findall(self.text) if not token.startswith(("//", "/*"))]
        tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
        position = tokens.index("module")
        self.name = tokens[position + 1]
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            words = tokens[position:end]
            position = end + 1
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif len(words) > 2 and words[2] == "(":
                self.instance(words)

    def declare(self, words):
        width = 1
        if words[1] == "[":
            width = abs(int(words[2]) - int(words[4])) + 1
            words = words[:1] + words[6:]
        if words[0] in ("input", "output"):
            for name in words[1:]:
                if name != ",":
                    self.widths[name] = (words[0], width)

    def instance(self, words):
        master, name = words[0], words[1]
        self.masters[name] = master
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth, start = 0, index + 2
            for cursor in range(start, len(words)):
                depth += {"(": 1, ")": -1}.get(words[cursor], 0)
                if depth == 0:
                    break
            inside = [word for word in words[start + 1:cursor] if word not in "{},"]
            bits = len(inside)
            for position, net in enumerate(inside):
                self.pins[(name, pin, bits - 1 - position)] = net
                self.loads.setdefault(net, []).append((name, pin, bits - 1 - position))
            index = cursor + 2 if cursor + 1 < len(words) and words[cursor + 1] == "," else cursor + 1

    def net(self, inst, pin, bit=0):
        return self.pins.get((inst, pin, bit))

    def scan_ports(self):
        direction, width = self.widths.get("scan_in", ("input", 0))
        return width


def ahead(netlist, net):
    """Scan elements that a net reaches through buffers and inverters."""
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        name, inverted = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        port = SCAN_PORT.match(name)
        if port and port.group(1) == "out":
            found.append(("port", name, inverted))
        for inst, pin, bit in netlist.loads.get(name, []):
            master = netlist.masters[inst]
            if pin == "SCD" and master.startswith("sg13g2_sdf"):
                found.append(("flop", inst, inverted))
            elif pin == "D" and master == LOCKUP:
                found.append(("lockup", inst, inverted))
            elif pin == "A" and REPEATER.match(master):
                output = "Y" if "_inv_" in master else "X"
                if netlist.net(inst, output):
                    queue.append((netlist.net(inst, output), inverted + (output == "Y")))
            elif not master.startswith("sg13g2_") and pin == "scan_in":
                found.append(("block", f"{inst}/scan_in[{bit}]", inverted))
    return found


def trace(netlist, index):
    """Flops of chain index from scan_in[index], its lockup latches and where it ends."""
    net, flops, lockups = f"scan_in[{index}]", [], []
    while True:
        found = ahead(netlist, net)
        if len(found) != 1:
            return flops, lockups, "open" if not found else f"a fork into {len(found)}"
        kind, target, inverted = found[0]
        if inverted % 2:
            return flops, lockups, f"an inversion ahead of {target}"
        if kind in ("port", "block"):
            return flops, lockups, target
        if target in flops:
            return flops, lockups, f"a loop at {target}"
        (flops if kind == "flop" else lockups).append(target)
        net = netlist.net(target, "Q")
        if net is None:
            return flops, lockups, f"{target} with Q open"


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def chains_of(solver, top):
    """Expected length of each chain at the ports of the run's top module."""
    inner = {}
    for index in range(solver.scan_ports()):
        flops, _, end = trace(solver, index)
        if end != f"scan_out[{index}]":
            sys.exit(f"chains: solver chain {index} ends at {end}")
        inner[index] = flops
    if top is None:
        return {index: (len(flops), "solver") for index, flops in inner.items()}, {}
    lengths, members = {}, {}
    for index in range(top.scan_ports()):
        flops, lockups, end = trace(top, index)
        through = re.match(r"(\S+)/scan_in\[(\d+)\]$", end)
        if through and not flops:
            lengths[index] = (len(inner[int(through.group(2))]), f"{through.group(1)} chain {through.group(2)}")
        elif end == f"scan_out[{index}]":
            lengths[index] = (len(flops), f"{top.name}, {len(lockups)} lockup latches")
            members[index] = flops
        else:
            sys.exit(f"chains: {top.name} chain {index} ends at {end}")
    return lengths, members


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_include(path, lengths, watched):
    lines = [f"localparam int CHAINS = {len(lengths)};",
             f"localparam int LENGTHS [CHAINS] = '{{{', '.join(str(lengths[index][0]) for index in sorted(lengths))}}};",
             f"localparam int WATCHED = {max(len(watched), 1)};",
             "logic [WATCHED-1:0] watched_q;"]
    if not watched:
        lines.append("assign watched_q = '0;")
    for position, name in enumerate(watched):
        lines.append(f"assign watched_q[{position}] = dut.{escaped(name)}.Q;")
    lines.append("function automatic string watched_name(int index);")
    lines.append("  case (index)")
    for position, name in enumerate(watched):
        lines.append(f'    {position}: return "{name}";')
    lines.append('    default: return "";')
    lines.append("  endcase")
    lines.append("endfunction")
    Path(path).write_text("\n".join(lines) + "\n")


# A copy of the netlist in which the scan input of the middle flop of a
# chain is tied low, which must fail the run.
def break_link(netlist, chain, out):
    flops, _, _ = trace(netlist, chain)
    victim = flops[len(flops) // 2]
    found = re.search(re.escape(escaped(victim).rstrip()) + r"\s*\(", netlist.text)
    if not found:
        sys.exit(f"chains: {victim} not found in {netlist.path}")
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(netlist.text, found.end())
    Path(out).write_text(netlist.text[:pin.start(1)] + "1'b0" + netlist.text[pin.end(1):])
    return victim


def main():
    parser = argparse.ArgumentParser(description="Chains of a scan netlist for the shift bench.")
    parser.add_argument("--solver", required=True, help="netlist of the solver")
    parser.add_argument("--top", help="netlist of plumbago, whose block u_solver the solver netlist fills")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--watch", default="u_power.", help="prefix of the flops whose toggles are counted")
    parser.add_argument("--break-chain", type=int, help="write a copy with a link of this chain broken")
    parser.add_argument("--broken", help="where the copy goes")
    options = parser.parse_args()

    solver = Netlist(options.solver)
    top = Netlist(options.top) if options.top else None
    if options.break_chain is not None:
        level = top if top else solver
        victim = break_link(level, options.break_chain, options.broken)
        print(f"chains: scan input of {victim} on chain {options.break_chain} tied low in a copy of {level.path.name}")
        return 0
    lengths, members = chains_of(solver, top)
    watched = sorted(flop for flops in members.values() for flop in flops if flop.startswith(options.watch))
    write_include(options.include, lengths, watched)
    for index in sorted(lengths):
        print(f"chains: chain {index}: {lengths[index][0]} flops ({lengths[index][1]})")
    if top:
        print(f"chains: {len(watched)} flops under {options.watch} watched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
