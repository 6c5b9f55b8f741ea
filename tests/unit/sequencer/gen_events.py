#!/usr/bin/env python3
# ===========================================================================
# gen_events.py : edge events and expected descriptors for the sequencer
# ===========================================================================
"""Writes two segments of edge events, separated by a reset in the
testbench, with the descriptors and out-of-order count that the solver
model's sequencer gives for each.

usage: gen_events.py OUT_DIR [--seed N] [--steps N]
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from solver_model import Sequencer  # noqa: E402


def step_events(rng):
    events = []
    time = 0
    for _ in range(rng.choice([0, 1, 2, 2, 2, 3, 5, rng.randint(0, 12)])):
        kind = rng.random()
        if kind < 0.08:
            edge_time = 0
        elif kind < 0.16:
            edge_time = time
        elif kind < 0.26:
            edge_time = max(0, time - rng.randint(1, 3000))
        elif kind < 0.30:
            edge_time = 65535
        else:
            edge_time = min(65535, time + rng.randint(1, 30000))
        time = max(time, edge_time)
        mode = rng.randint(0, 31)
        reserved = rng.getrandbits(10) if rng.random() < 0.2 else 0
        events.append(reserved << 21 | mode << 16 | edge_time)
    # End event: time and mode are ignored
    noise = rng.getrandbits(31) if rng.random() < 0.3 else 0
    events.append(1 << 31 | noise)
    return events


def segment(rng, steps):
    events = []
    for _ in range(steps):
        events += step_events(rng)
    sequencer = Sequencer()
    descriptors = []
    late = 0
    for word in events:
        if not word >> 31 and (word & 0xFFFF) < sequencer.time:
            late += 1
        descriptor = sequencer.event(word)
        if descriptor is not None:
            descriptors.append(descriptor["mode"] | descriptor["dt"] << 8
                               | int(descriptor["first"]) << 32
                               | int(descriptor["last"]) << 33)
    return events, descriptors, late


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=400)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    counts = []
    for index in range(2):
        events, descriptors, late = segment(rng, args.steps)
        with open(os.path.join(args.out, "events%d.hex" % index), "w") as handle:
            handle.writelines("%08x\n" % word for word in events)
        with open(os.path.join(args.out, "descriptors%d.hex" % index), "w") as handle:
            handle.writelines("%016x\n" % word for word in descriptors)
        counts += [len(events), len(descriptors), late]
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(" ".join(str(value) for value in counts) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
