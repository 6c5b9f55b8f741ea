#!/usr/bin/env python3
# ===========================================================================
# delay_netlist.py : late flop data in the slave's gate netlist
# ===========================================================================

import argparse
import re
import sys

# Registers whose flops see their data late, by the delay parameter
LATE_DATA = {
    "write_ready_q": "READY_DELAY",
    "read_ready_q":  "READY_DELAY",
    "state_q":       "STATE_DELAY",
}

# The netlist's cells have no delays, so a flop's output would change in the
# same time step as the clock edge, racing the RTL units and the testbench
# that sample it. Every flop output is held back by this clock-to-output
# delay, in ns, well below every delay that the benches set.
CLOCK_TO_Q = 0.01

MODULE = re.compile(r"^module\s+(\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_text(expression):
    """Net expression as written, an escaped name closed by a space."""
    expression = expression.strip()
    if expression.startswith("\\"):
        expression += " "
    return expression


def register_of(instance):
    """Register name of a flop instance: state_q for \\state_q[0]$_SDFFE_PP0P_."""
    name = instance.lstrip("\\").split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="name of the rewritten module")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    modules = MODULE.findall(text)
    if len(modules) != 1:
        sys.exit(f"delay_netlist: expected one module in {arguments.netlist}, found {len(modules)}")

    # Flops
    declarations = []
    assignments = []
    found = {name: 0 for name in LATE_DATA}
    flops = 0
    edits = []
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.groups()
        if cell == "module":
            continue
        pins = dict((pin, net_text(net)) for pin, net in PIN.findall(body))
        if "CLK" not in pins or "D" not in pins:
            continue
        flops += 1
        register = register_of(instance)
        replacements = {}

        for pin in ("Q", "Q_N"):
            if pins.get(pin):
                early = f"flop_{pin.lower()}_{flops}"
                declarations.append(f"  wire {early};")
                assignments.append(f"  assign #(CLOCK_TO_Q) {pins[pin]} = {early};")
                replacements[pin] = early

        if register in LATE_DATA:
            found[register] += 1
            late = f"flop_d_{flops}"
            declarations.append(f"  wire {late};")
            assignments.append(f"  assign #({LATE_DATA[register]}) {late} = {pins['D']};")
            replacements["D"] = late

        def connect(pin_match):
            pin = pin_match.group(1)
            if pin in replacements:
                return f".{pin}({replacements[pin]})"
            return pin_match.group(0)

        edits.append((match.start(3), match.end(3), PIN.sub(connect, body)))

    missing = [name for name, count in found.items() if count == 0]
    if missing:
        sys.exit(f"delay_netlist: no flop of {', '.join(missing)} in {arguments.netlist}")

    # Rewrite from the end, so that earlier offsets hold
    first_instance = min(start for start, _, _ in edits)
    first_instance = text.rfind("\n", 0, first_instance) + 1
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    closing = text.rindex("endmodule")
    text = (text[:closing] + "\n  // Flop delays\n" + "\n".join(assignments) + "\n\n" + text[closing:])
    text = text[:first_instance] + "\n".join(declarations) + "\n\n" + text[first_instance:]

    header = MODULE.search(text)
    parameters = (f"module {arguments.module} #(\n"
                  f"  parameter realtime READY_DELAY = 0.0,\n"
                  f"  parameter realtime STATE_DELAY = 0.0,\n"
                  f"  parameter realtime CLOCK_TO_Q  = {CLOCK_TO_Q}\n"
                  f") (")
    text = "`timescale 1ns/1ps\n\n" + text[:header.start()] + parameters + text[header.end():]

    with open(arguments.output, "w") as output:
        output.write(text)

    counts = ", ".join(f"{name} {count}" for name, count in found.items())
    print(f"delay_netlist: {flops} flops, late data at {counts}")


if __name__ == "__main__":
    main()
