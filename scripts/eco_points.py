#!/usr/bin/env python3
# ===========================================================================
# eco_points.py : dry-run equivalence points against the change
# ===========================================================================

"""The points that the dry run's equivalence leaves open must be exactly the
registers that the change adds and those whose next state it changes. Any
other point (an undecided one, or an unchanged register that synthesis
restructured) fails, and so does an expected point that is not open."""

import argparse
import re
import sys

KINDS = [
    (re.compile(r"only in the synthesised netlist: (\S+)$"), "new"),
    (re.compile(r"unmatched registers (\S+)$"), "changed"),
    (re.compile(r"differs registers (\S+)$"), "changed"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True, help="points.txt of the equivalence check")
    parser.add_argument("--new", action="append", default=[], help="register that the change adds")
    parser.add_argument("--changed", action="append", default=[], help="register whose next state changes")
    args = parser.parse_args()

    expected = {name: "new" for name in args.new}
    expected.update({name: "changed" for name in args.changed})
    found, other = {}, []
    for line in open(args.points):
        line = line.strip()
        if not line:
            continue
        for pattern, kind in KINDS:
            match = pattern.match(line)
            if match:
                found[match.group(1)] = kind
                break
        else:
            other.append(line)

    faults = [f"not a point of the change: {line}" for line in other]
    faults += [f"{name} is {kind} in the change but not an open point" for name, kind in expected.items()
               if found.get(name) != kind]
    faults += [f"{name} is open ({kind}) but not in the change" for name, kind in found.items()
               if expected.get(name) != kind]
    for name, kind in sorted(found.items()):
        print(f"eco_points: open point {name} ({kind})")
    for fault in faults:
        print(f"eco_points: {fault}")
    if faults:
        sys.exit(1)
    print(f"eco_points: PASS, the open points are exactly the change's {len(args.new)} new and "
          f"{len(args.changed)} changed registers")


if __name__ == "__main__":
    main()
