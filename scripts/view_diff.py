#!/usr/bin/env python3
# ===========================================================================
# view_diff.py : differences between two releases' hand-off views
# ===========================================================================

"""Compares two timing models pin by pin and arc by arc, and two LEF views
line by line. For each model it prints the pins and arcs that only one side
has, and the largest change of any table value by kind of table (delay,
transition, constraint, capacitance), with the arc where it occurs."""

import argparse
import re
import sys


def read_liberty(path):
    """{(pin, related pin, timing type, table): [values]} and {pin: capacitance}."""
    tables, capacitance = {}, {}
    pin = related = kind = None
    table = None
    values = ""
    depth = 0
    pin_depth = timing_depth = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match:
                pin, pin_depth = match.group(1), depth
            if re.match(r"timing\s*\(\s*\)", text):
                related, kind, timing_depth = None, "combinational", depth
            match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?", text)
            if match:
                kind = match.group(1)
            match = re.match(r"capacitance\s*:\s*([-0-9.eE+]+)", text)
            if match and pin and timing_depth is None:
                capacitance[pin] = float(match.group(1))
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                             r"fall_constraint)\s*\(", text)
            if match and timing_depth is not None:
                table = match.group(1)
            if table and text.startswith("values"):
                values = ""
            if table and (text.startswith("values") or values):
                values += text
                if text.endswith(");"):
                    numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                            values.split("(", 1)[1])]
                    tables[(pin, related, kind, table)] = numbers
                    values = ""
                    table = None
            depth += text.count("{") - text.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin, pin_depth = None, None
    return tables, capacitance


def kind_of(table):
    if table.startswith("cell_"):
        return "delay"
    if table.endswith("transition"):
        return "transition"
    return "constraint"


def compare_liberty(before_path, after_path, label):
    before, before_caps = read_liberty(before_path)
    after, after_caps = read_liberty(after_path)
    if not before or not after:
        sys.exit(f"view_diff: no timing table in {before_path if not before else after_path}")
    only_before = sorted(set(before) - set(after), key=str)
    only_after = sorted(set(after) - set(before), key=str)
    worst = {}
    for key in sorted(set(before) & set(after), key=str):
        if len(before[key]) != len(after[key]):
            only_before.append(key)
            continue
        change = max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0)
        kind = kind_of(key[3])
        if change > worst.get(kind, (-1.0, None))[0]:
            worst[kind] = (change, key)
    caps = [abs(after_caps[p] - before_caps[p]) for p in set(before_caps) & set(after_caps)]
    pins_before = {key[0] for key in before} | set(before_caps)
    pins_after = {key[0] for key in after} | set(after_caps)
    print(f"{label}: {len(pins_after)} pins and {len(after)} tables; "
          f"{len(pins_before ^ pins_after)} pins and {len(only_before) + len(only_after)} tables differ in presence")
    for kind in ("delay", "transition", "constraint"):
        if kind in worst:
            change, (pin, related, timing, table) = worst[kind]
            print(f"  largest {kind} change {change:.4f} ns at {pin} from {related} ({timing}, {table})")
    if caps:
        print(f"  largest pin capacitance change {max(caps):.5f} pF")
    return not (pins_before ^ pins_after)


def compare_lef(before_path, after_path, label):
    before = open(before_path).read().splitlines()
    after = open(after_path).read().splitlines()
    changed = sum(1 for a, b in zip(before, after) if a != b) + abs(len(before) - len(after))
    print(f"{label}: {len(after)} lines, {changed} differ")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--lef", nargs=3, action="append", default=[], metavar=("LABEL", "BEFORE", "AFTER"))
    args = parser.parse_args()
    if not args.liberty and not args.lef:
        sys.exit("view_diff: nothing to compare")
    for label, before, after in args.lef:
        compare_lef(before, after, label)
    for label, before, after in args.liberty:
        compare_liberty(before, after, label)


if __name__ == "__main__":
    main()
