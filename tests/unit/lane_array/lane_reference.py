#!/usr/bin/env python3
# ===========================================================================
# lane_reference.py : lane array arithmetic and unit test vectors
# ===========================================================================
"""Bit-exact lane array arithmetic and stimulus for the lane array testbench.

usage: lane_reference.py OUT_FILE [--seed N] [--count N] [--model]

With --model every sub-interval is also run through the lanes of the solver
model, and the two must agree.
"""

import argparse
import os
import random
import sys

TERM_MIN = -(1 << 44)
TERM_MAX = (1 << 44) - 1


# ===========================================================================
# Operations
# ===========================================================================

def term(m, s):
    if m == 0:
        return 0
    if s >= 0:
        v = m << min(s, 45)
    else:
        v = m >> min(-s, 63)
    return max(TERM_MIN, min(TERM_MAX, v))


def norm(v, e):
    n = 0
    while not -(1 << 15) <= (v >> n) <= (1 << 15) - 1:
        n += 1
    if n == 0:
        return v, e
    m = (v + (1 << (n - 1))) >> n
    return min(m, (1 << 15) - 1), e + n


def sat(v, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, v))


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def sample_of(x):
    return sat((x + (1 << 15)) >> 16, 16)


# ===========================================================================
# One sub-interval
# ===========================================================================

def block_exponent(states):
    for n in range(17):
        if all(-(1 << 15) <= (x >> n) <= (1 << 15) - 1 for x in states):
            return n
    raise ValueError("state out of range")


def step(states, words, modes):
    """words[r][entry]: coefficient words of row r; modes[k]: dict of mode k."""
    ex = block_exponent(states)
    xm = [x >> ex for x in states]
    trace = {"ex": ex, "z": [], "dz": []}
    dz = []

    for r in range(6):
        mode = modes[r]
        exps = words[r][12]
        e_i = signed(exps, 8)
        e_p = e_i + ex
        if mode["real"]:
            pre_re = pre_im = 0
        else:
            pre_re = term(mode["g_re"], mode["g_e"] - e_p)
            pre_im = term(mode["g_im"], mode["g_e"] - e_p)
        z_re = pre_re + sum(signed(words[r][i] >> 16, 16) * xm[i] for i in range(6))
        z_im = pre_im + sum(signed(words[r][i], 16) * xm[i] for i in range(6))
        zre_m, zre_e = norm(z_re, e_p)
        zim_m, zim_e = norm(z_im, e_p)
        trace["z"].append((zre_m, zre_e, zim_m, zim_e))

        if mode["real"]:
            p = [mode["dre_m"] * zre_m, mode["f_m"] * mode["g_re"], 0, 0]
            e1 = mode["dre_e"] + zre_e
            e = [e1, mode["f_e"] + mode["g_e"], e1, e1]
        else:
            p = [mode["dre_m"] * zre_m, -mode["dim_m"] * zim_m,
                 mode["dre_m"] * zim_m, mode["dim_m"] * zre_m]
            e = [mode["dre_e"] + zre_e, mode["dim_e"] + zim_e,
                 mode["dre_e"] + zim_e, mode["dim_e"] + zre_e]
        e_s = max(e) - 14
        dz_re = term(p[0], e[0] - e_s) + term(p[1], e[1] - e_s)
        dz_im = term(p[2], e[2] - e_s) + term(p[3], e[3] - e_s)
        dz.append(norm(dz_re, e_s) + norm(dz_im, e_s))
        trace["dz"].append(dz[-1])

    result = []
    for r in range(6):
        e_v = signed(words[r][12] >> 8, 8)
        total = states[r]
        for k in range(6):
            dre_m, dre_e, dim_m, dim_e = dz[k]
            v_re = signed(words[r][6 + k] >> 16, 16)
            v_im = signed(words[r][6 + k], 16)
            total += term(v_re * dre_m, e_v + dre_e)
            total += term(-v_im * dim_m, e_v + dim_e)
        result.append(sat(total, 32))
    return result, trace


# ===========================================================================
# Stimulus
# ===========================================================================

SPECIAL = [-32768, 32767, 0, 1, -1, 16384, -16384]


def mantissa(rng):
    if rng.random() < 0.1:
        return rng.choice(SPECIAL)
    return rng.randint(-32768, 32767)


def small_mantissa(rng, bits):
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def random_mode(rng, style):
    real = rng.random() < 0.3
    mode = {
        "real": int(real),
        "dre_m": mantissa(rng), "dre_e": rng.randint(-40, -10),
        "dim_m": 0 if real else mantissa(rng), "dim_e": rng.randint(-40, -10),
        "f_m": mantissa(rng), "f_e": rng.randint(-46, -15),
        "g_re": mantissa(rng), "g_im": 0 if real else mantissa(rng),
        "g_e": rng.randint(-20, 20),
    }
    if style == "gentle":
        for key in ("dre_e", "dim_e"):
            mode[key] = rng.randint(-34, -18)
        mode["f_e"] = rng.randint(-46, -24)
        mode["g_e"] = rng.randint(-8, 12)
    elif style == "wild":
        for key in ("dre_e", "dim_e", "f_e"):
            mode[key] = rng.randint(-60, 10)
        mode["g_e"] = rng.randint(-64, 63)
    return mode


def random_words(rng, style):
    words = []
    for _ in range(6):
        row = [0] * 16
        for entry in range(12):
            if style == "wild":
                re, im = mantissa(rng), mantissa(rng)
            else:
                re, im = small_mantissa(rng, 12), small_mantissa(rng, 12)
            row[entry] = ((re & 0xffff) << 16) | (im & 0xffff)
        if style == "wild":
            e_i, e_v = rng.randint(-64, 63), rng.randint(-64, 63)
        elif style == "gentle":
            e_i, e_v = rng.randint(-26, -14), rng.randint(-24, -12)
        else:
            e_i, e_v = rng.randint(-20, -8), rng.randint(-16, -4)
        row[12] = ((e_v & 0xff) << 8) | (e_i & 0xff)
        words.append(row)
    return words


def style_of(mode):
    if mode < 16:
        return "gentle"
    return "medium" if mode < 24 else "wild"


def random_states(rng):
    style = rng.random()
    if style < 0.15:
        return [rng.choice([-(1 << 31), (1 << 31) - 1, 0, -1, 1 << 20]) for _ in range(6)]
    bits = rng.randint(8, 31)
    return [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(6)]


def model_step(states, words, modes):
    """The same sub-interval through the solver model's lanes."""
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    sys.path.insert(0, os.path.join(root, "model"))
    import solver_model

    solver = solver_model.Solver(exp_table=[0] * 512, sincos_table=[0] * 1024)
    for r in range(6):
        for entry in range(13):
            solver.load_coef(0, r, entry, words[r][entry])
    units = [dict(m, eg=m["g_e"]) for m in modes]
    solver.exponentials = lambda tag, mode, dt: units
    solver.states = list(states)
    solver.run_subinterval(0, 1, 0)
    return solver.states


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--model", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Two banks of 32 modes, 6 rows each
    memory = {}
    for tag in range(2):
        for mode in range(32):
            memory[(tag, mode)] = random_words(rng, style_of(mode))

    lines = []
    for (tag, mode), words in sorted(memory.items()):
        for r in range(6):
            for entry in range(13):
                lines.append(f"coef {tag} {r} {mode * 16 + entry:x} {words[r][entry]:08x}")

    # Blocks of ten sub-intervals of one class, most of them gentle enough
    # that the states stay clear of saturation
    states = random_states(rng)
    lines.append("init " + " ".join(f"{x & 0xffffffff:08x}" for x in states))
    for index in range(args.count):
        if index % 10 == 0:
            gentle = rng.random() < 0.7
            if index > 0 and rng.random() < 0.7:
                states = random_states(rng)
                lines.append("init " + " ".join(f"{x & 0xffffffff:08x}" for x in states))
        tag = rng.randint(0, 1)
        mode = rng.randint(0, 15) if gentle else rng.randint(16, 31)
        last = int(rng.random() < 0.4)
        modes = [random_mode(rng, style_of(mode)) for _ in range(6)]
        previous = states
        states, _ = step(states, memory[(tag, mode)], modes)
        if args.model and model_step(previous, memory[(tag, mode)], modes) != states:
            sys.exit(f"sub-interval {index}: the solver model disagrees")
        lines.append(f"sub {mode} {tag} {last}")
        for m in modes:
            fields = [m["dre_m"] & 0xffff, m["dre_e"] & 0x3ff, m["dim_m"] & 0xffff,
                      m["dim_e"] & 0x3ff, m["f_m"] & 0xffff, m["f_e"] & 0x3ff,
                      m["g_re"] & 0xffff, m["g_im"] & 0xffff, m["g_e"] & 0xff, m["real"]]
            lines.append("mode " + " ".join(f"{v:x}" for v in fields))
        lines.append("expect " + " ".join(f"{x & 0xffffffff:08x}" for x in states))
    lines.append("end")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.model:
        print(f"{args.count} sub-intervals agree with the solver model")


if __name__ == "__main__":
    main()
