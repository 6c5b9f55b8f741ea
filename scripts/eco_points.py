#!/usr/bin/env python3
# ===========================================================================
# eco_points.py : dry-run equivalence points against the patch
# ===========================================================================

"""The points that the dry run's equivalence leaves open must be exactly the
new registers and the changed registers of the patch. Any other point (an
undecided one, or an unchanged unit that synthesis restructured) fails."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True, help="points.txt of the equivalence check")
    parser.add_argument("--cones", required=True, help="cone report of scripts/eco_patch.py")
    args = parser.parse_args()

    expected = {}
    for line in open(args.cones):
        match = re.match(r"(\S+)\$\S*\s+\d+\s+(new|changed)$", line.strip())
        if match:
            expected[match.group(1)] = match.group(2)
    if not expected:
        sys.exit("eco_points: the cone report lists no register")

    found = {}
    other = []
    for line in open(args.points):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"only in the synthesised netlist: (\S+)$", line)
        if match:
            found[match.group(1)] = "new"
            continue
        match = re.match(r"unmatched registers (\S+)$", line)
        if match:
            found[match.group(1)] = "changed"
            continue
        other.append(line)

    faults = [f"not a point of the patch: {line}" for line in other]
    faults += [f"{name} is {kind} in the patch but not an open point" for name, kind in expected.items()
               if found.get(name) != kind]
    faults += [f"{name} is open but not {kind} in the patch" for name, kind in found.items()
               if expected.get(name) != kind]
    for fault in faults:
        print(f"eco_points: {fault}")
    if faults:
        sys.exit(1)
    news = sum(1 for kind in found.values() if kind == "new")
    print(f"eco_points: PASS, the open points are the patch's {news} new and {len(found) - news} changed registers")


if __name__ == "__main__":
    main()
