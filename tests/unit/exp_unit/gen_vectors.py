#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : exponential unit vectors from the solver model
# ===========================================================================
"""Writes descriptors, eigen words, tables and the model's results for the
exponential unit testbench.

usage: gen_vectors.py OUT_DIR [--seed N] [--count N] [--exp-table spec|random|edges]

With edges the table words that a descriptor reads are rewritten so that the
floors of A and PHI fall on their edges.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from solver_model import exp_unit  # noqa: E402
from tables import make_exp_table, make_sincos_table  # noqa: E402


# ===========================================================================
# Mode parameters
# ===========================================================================

def field(value, bits):
    return value & ((1 << bits) - 1)


def random_mode(rng, kind):
    sigma = rng.randint(-32768, 32767)
    es = rng.randint(-64, 63)
    omega = rng.randint(-32768, 32767)
    eo = rng.randint(-64, 63)
    real = int(rng.random() < 0.25)

    # Corners of the decay argument
    if kind == 1:
        sigma = rng.choice([0, 1, 32767, rng.randint(1, 500)])
    elif kind == 2:
        sigma = rng.choice([-32768, -1, rng.randint(-40, -1)])
        es = rng.choice([-128, -64, -40, -31, -30, 19, 20, 63, 127])
    elif kind == 3:
        # NA near the table ends and near half steps of the table
        target = rng.choice([0, 1, 1 << 23, (1 << 23) - 1, (1 << 23) + 1,
                             510 << 24, (511 << 24) - 1, 511 << 24,
                             rng.randint(0, 511 << 24)])
        sigma = -rng.randint(1, 32768)
        es = rng.randint(-40, 10)
        omega = rng.randint(-32768, 32767)
        return dict(sigma=sigma, es=es, omega=omega, eo=eo, real=real, target=target)
    # Corners of the half angle
    elif kind == 4:
        omega = rng.choice([0, -1, 1, -32768, 32767, rng.randint(-32768, -1)])
        eo = rng.choice([-128, -64, -49, -48, -47, -16, -15, 0, 16, 17, 63, 127])
    elif kind == 5:
        real = 1
    elif kind == 6:
        real = 0
        sigma = 0
    # Half angle just below a whole turn, where the table index wraps to 0
    elif kind == 7:
        real = 0
        eo = -15
        omega = -rng.randint(1, 64)
    return dict(sigma=sigma, es=es, omega=omega, eo=eo, real=real)


def aim_decay(mode, dt):
    """Chooses sigma and es so that NA lands near mode['target']."""
    target = mode.pop("target", None)
    if target is None or target == 0:
        return
    for es in range(-40, 20):
        scale = 2 ** (es + 14)
        sigma = -round(target / (dt * scale))
        if -32768 <= sigma <= -1 and abs(sigma * dt * scale - target) < 2 ** 20:
            mode["sigma"] = sigma
            mode["es"] = es
            return


def rounding_patches(rng, table, sincos_table, mode, dt):
    """Rewrites the table words that a mode reads so that the floors of A and
    PHI fall on their edges, which random words reach once in 2^16."""
    r = exp_unit(mode["sigma"], mode["es"], mode["omega"], mode["eo"],
                 mode["real"], dt, table, sincos_table)
    patches = []
    d = r["d"] & 0xFFFF
    if d & 1:
        target = rng.choice([0, 1, 0xFFFF])
        ue = (target * pow(d, -1, 1 << 16)) & 0xFFFF
        j = r["j_exp"]
        table[j] = ue << 16 | table[j] & 0xFFFF
        patches.append((j, table[j]))
    fraction = r["dF"] & 0x3FF
    if fraction & 1:
        target = rng.choice([0, 1023])
        up0 = table[r["i0"]] & 0xFFFF
        step = (target * pow(fraction, -1, 1 << 10)) & 0x3FF
        up1 = min(max(up0 + step - rng.choice([0, 1024, 2048]), 0), 0xFFFF)
        if (up1 - up0) % 1024 == step:
            i1 = r["i1"]
            table[i1] = table[i1] & 0xFFFF0000 | up1
            patches.append((i1, table[i1]))
    return patches


def eigen_words(rng, mode, dirty):
    g_re = rng.randint(-32768, 32767)
    g_im = rng.randint(-32768, 32767)
    eg = rng.randint(-128, 127)
    value = (field(mode["sigma"], 16) << 48 | field(mode["omega"], 16) << 32
             | field(g_re, 16) << 16 | field(g_im, 16))
    exponent = (field(mode["es"], 8) | field(mode["eo"], 8) << 8
                | field(eg, 8) << 16 | mode["real"] << 24)
    # Bits that the specification leaves zero are ignored by the unit.
    if dirty:
        exponent |= rng.getrandbits(7) << 25 | rng.getrandbits(32) << 32
    return value, exponent, dict(g_re=g_re, g_im=g_im, eg=eg)


# ===========================================================================
# Packing
# ===========================================================================

def pack(fields):
    word = 0
    place = 0
    for value, bits, slot in fields:
        word |= field(value, bits) << place
        place += slot
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--exp-table", choices=["spec", "random", "edges"], default="spec")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    exp_table = make_exp_table()
    if args.exp_table == "random":
        exp_table = [rng.getrandbits(32) for _ in range(512)]
    initial_exp_table = list(exp_table)
    sincos_table = make_sincos_table()

    descriptors = []
    patches = []
    eigen = []
    results = []
    probes = []
    for test in range(args.count):
        dt = rng.choice([1, 2, 65536, 65535, 32768, rng.randint(1, 200),
                         rng.randint(1, 65536), rng.randint(1, 65536)])
        mode_index = rng.randint(0, 31)
        tag = rng.randint(0, 1)
        last = rng.randint(0, 1)
        first = rng.randint(0, 1)
        gap = rng.choice([0, 0, 0, 1, 2, rng.randint(0, 20)])
        start_delay = rng.choice([0, 0, 1, 3, rng.randint(0, 12)])
        dirty = rng.random() < 0.3
        descriptors.append(pack([(mode_index, 5, 8), (dt, 17, 24), (tag, 1, 1),
                                 (last, 1, 1), (first, 1, 6), (gap, 8, 8),
                                 (start_delay, 8, 8)]))
        values = []
        exponents = []
        modes = []
        gains = []
        test_patches = []
        for k in range(6):
            mode = random_mode(rng, rng.randint(0, 7))
            aim_decay(mode, dt)
            if args.exp_table == "edges":
                test_patches += rounding_patches(rng, exp_table, sincos_table, mode, dt)
            value, exponent, gain = eigen_words(rng, mode, dirty)
            values.append(value)
            exponents.append(exponent)
            modes.append(mode)
            gains.append(gain)
        for slot in range(12):
            if slot < len(test_patches):
                address, word = test_patches[slot]
                patches.append(1 << 44 | address << 32 | word)
            else:
                patches.append(0)
        for mode, gain in zip(modes, gains):
            r = exp_unit(mode["sigma"], mode["es"], mode["omega"], mode["eo"],
                         mode["real"], dt, exp_table, sincos_table)
            results.append(pack([(r["dre_m"], 16, 16), (r["dre_e"], 10, 16),
                                 (r["dim_m"], 16, 16), (r["dim_e"], 10, 16),
                                 (r["f_m"], 16, 16), (r["f_e"], 10, 16),
                                 (gain["g_re"], 16, 16), (gain["g_im"], 16, 16)]))
            probes.append(pack([(gain["eg"], 8, 8), (mode["real"], 1, 8),
                                (r["PH"], 32, 32), (r["NA"], 33, 48),
                                (r["DRE"], 48, 48), (r["DIM"], 48, 48)]))
        eigen.extend(values + exponents)

    def write(name, words, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for word in words:
                handle.write("%0*x\n" % (digits, word))

    write("exp_table.hex", initial_exp_table, 8)
    write("patches.hex", patches, 12)
    write("sincos_table.hex", sincos_table, 16)
    write("descriptors.hex", descriptors, 16)
    write("eigen.hex", eigen, 16)
    write("results.hex", results, 32)
    write("probes.hex", probes, 48)
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write("%d\n" % args.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
