#!/usr/bin/env python3
# ===========================================================================
# check_liberty.py : timing model against the routed block, by port
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

# Both sides are timed by the same timer and constraints, so what is left is
# the model's linear interpolation between the points of its tables (up to
# 7 ps seen on the outputs at the slow corner). A model of the wrong corner
# or from other parasitics is off by far more: the slow model made from the
# nominal capacitance was off by up to 0.18 ns.
TOLERANCE_NS = 0.010

LABELS = ["setup", "hold", "clock to output max", "clock to output min"]


class Unreadable(Exception):
    pass


def read_ports(path):
    """{port: (direction, clocks, setup slack, hold slack)} of one side, None for an untimed slack."""
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
        name, direction, clocks, late, early = words
        slacks = [None if value == "INF" else float(value) for value in (late, early)]
        ports[name] = (direction, [] if clocks == "-" else clocks.split(","), *slacks)
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def read_periods(path):
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+) ", open(path).read(), re.M):
        periods[name] = float(period)
    if not periods:
        raise Unreadable(f"{path}: no clocks")
    return periods


def read_latency(path):
    """{clock: (earliest, latest)} rise to rise, macros' own trees included."""
    text = open(path).read()
    found = {}
    for clock, body in re.findall(r"^Clock (\S+)\nrise -> rise\n(.*?)\n\n", text, re.M | re.S):
        match = re.search(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$", body, re.M)
        if not match:
            raise Unreadable(f"{path}: no latency of {clock}")
        found[clock] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise Unreadable(f"{path}: no clock latency")
    return found


def group_of(port):
    return re.match(r"(s_axi_|[^_\[]+_?)", port).group(1)


def figures(port, period):
    """Setup and hold at an input, latest and earliest clock to output at an output (ns)."""
    direction, _, late, early = port
    if direction == "input":
        return (None if late is None else period - late, None if early is None else -early)
    return (None if late is None else period - late, early)


def text(value):
    return "-" if value is None else f"{value:8.3f}"


def check_corner(folder, corner, verdicts):
    block = read_ports(folder / f"block_{corner}.txt")
    model = read_ports(folder / f"model_{corner}.txt")
    periods = read_periods(folder / f"probe_{corner}.sdc")

    print(f"\n{corner} corner (ns; worst of each group, block / model, and the largest difference of any port)")
    print(f"{'group':10s} {'ports':>5s}  {'figure':20s} {'block':>8s} {'model':>8s} {'diff':>7s}")
    for name in sorted(set(block) ^ set(model)):
        verdicts.fault(f"{corner}: port {name} is on one side only")

    groups = {}
    for name in sorted(set(block) & set(model)):
        groups.setdefault(group_of(name), []).append(name)
    untimed = sorted(name for name in block if not block[name][1])
    compared = 0
    for group, names in sorted(groups.items()):
        timed = [name for name in names if block[name][1]]
        if not timed:
            continue
        summary = {}
        for name in timed:
            if block[name][0] != model[name][0] or block[name][1] != model[name][1]:
                verdicts.fault(f"{corner}: {name} differs in direction or clock")
                continue
            period = min(periods[clock] for clock in block[name][1])
            pair = zip(LABELS[:2] if block[name][0] == "input" else LABELS[2:],
                       figures(block[name], period), figures(model[name], period))
            for label, ours, theirs in pair:
                if (ours is None) != (theirs is None):
                    verdicts.fault(f"{corner}: {name} {label} is timed on one side only")
                    continue
                if ours is None:
                    continue
                entry = summary.setdefault(label, [None, None, 0.0])
                worst = min if label == "clock to output min" else max
                entry[0] = ours if entry[0] is None else worst(entry[0], ours)
                entry[1] = theirs if entry[1] is None else worst(entry[1], theirs)
                entry[2] = max(entry[2], abs(ours - theirs))
                compared += 1
                if abs(ours - theirs) > TOLERANCE_NS:
                    verdicts.fault(f"{corner}: {name} {label} {ours:.3f} in the block, {theirs:.3f} in the model")
        for label, (ours, theirs, difference) in sorted(summary.items(), key=lambda item: LABELS.index(item[0])):
            print(f"{group:10s} {len(timed):5d}  {label:20s} {text(ours)} {text(theirs)} {difference:7.3f}")
    if untimed:
        print(f"no clock in the constraints: {' '.join(untimed)}")
    if not compared:
        verdicts.fault(f"{corner}: no port is timed on both sides")

    block_latency = read_latency(folder / f"block_latency_{corner}.rpt")
    model_latency = read_latency(folder / f"model_latency_{corner}.rpt")
    for clock in sorted(periods):
        if clock not in block_latency or clock not in model_latency:
            verdicts.fault(f"{corner}: no insertion delay of {clock} on both sides")
            continue
        ours, theirs = block_latency[clock], model_latency[clock]
        difference = max(abs(a - b) for a, b in zip(ours, theirs))
        print(f"{clock:10s} {'':5s}  {'insertion min/max':20s} {ours[0]:.3f}/{ours[1]:.3f} "
              f"{theirs[0]:.3f}/{theirs[1]:.3f} {difference:7.3f}")
        if difference > TOLERANCE_NS:
            verdicts.fault(f"{corner}: insertion delay of {clock} {ours} in the block, {theirs} in the model")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


class Verdicts:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        if len(self.faults) <= 20:
            print(f"  FAIL {text}")


def main():
    parser = argparse.ArgumentParser(description="Port timing of the Liberty model against the routed block.")
    parser.add_argument("--folder", required=True, help="port tables of both sides, by corner")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--spoiled", help="what the spoiled run changed, for the report")
    options = parser.parse_args()

    if options.spoiled:
        print(f"spoiled run: {options.spoiled}")
    verdicts = Verdicts()
    for corner in options.corners.split():
        try:
            check_corner(Path(options.folder), corner, verdicts)
        except (OSError, ValueError, KeyError, Unreadable) as error:
            verdicts.fault(f"{corner}: check did not run: {error}")
    if verdicts.faults:
        print(f"LIBERTY CHECK FAIL ({plural(len(verdicts.faults), 'fault')}, tolerance {TOLERANCE_NS} ns)")
        return 1
    print(f"LIBERTY CHECK PASS (tolerance {TOLERANCE_NS} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
