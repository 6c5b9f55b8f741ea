#!/usr/bin/env python3
# ===========================================================================
# model_vectors.py : lane array vectors from a solver model case
# ===========================================================================
"""Runs a case through the solver model and writes its sub-intervals in the
format of lane_reference.py, with the model's states as the expected ones.

usage: model_vectors.py CASE_DIR OUT_FILE [--count N]
"""

import argparse
import copy
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from solver_model import load_case, read_hex  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=0, help="sub-intervals, 0 for all")
    args = parser.parse_args()

    solver = load_case(args.case)
    coef = copy.deepcopy(solver.coef)
    events = read_hex(os.path.join(args.case, "events.hex"))

    lines = []
    for tag in range(2):
        for row in range(6):
            for addr in range(512):
                if addr % 16 <= 12 and coef[tag][row][addr]:
                    lines.append(f"coef {tag} {row} {addr:x} {coef[tag][row][addr]:08x}")
    lines.append("init " + " ".join(f"{x & 0xffffffff:08x}" for x in solver.states))

    count = 0
    for word in events:
        for entry in solver.run_event(word):
            lines.append(f"sub {entry['mode']} {entry['tag']} {int(entry['last'])}")
            for unit in entry["modes"]:
                fields = [unit["dre_m"] & 0xffff, unit["dre_e"] & 0x3ff,
                          unit["dim_m"] & 0xffff, unit["dim_e"] & 0x3ff,
                          unit["f_m"] & 0xffff, unit["f_e"] & 0x3ff,
                          unit["g_re"] & 0xffff, unit["g_im"] & 0xffff,
                          unit["eg"] & 0xff, unit["real"]]
                lines.append("mode " + " ".join(f"{v:x}" for v in fields))
            lines.append("expect " + " ".join(f"{x & 0xffffffff:08x}" for x in entry["states"]))
            count += 1
        if args.count and count >= args.count:
            break
    lines.append("end")

    # The banks must not change during the case, or the dump above is stale
    if solver.coef != coef:
        sys.exit("coefficient banks changed during the case")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.case}: {count} sub-intervals")


if __name__ == "__main__":
    main()
