#!/usr/bin/env python3
# ===========================================================================
# check_model.py : self-check of the model and the committed cases
# ===========================================================================

import argparse
import cmath
import filecmp
import math
import os
import shutil
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import gen_cases  # noqa: E402
from reference import ImageReference, OperatingPoint, Reference, quantize, run_model  # noqa: E402
from solver_model import (Sequencer, Solver, exp_unit, norm, sample_of,  # noqa: E402
                          signed, split_events, term)
from tables import make_exp_table, make_sincos_table  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")
BUILD_DIR = os.path.join(ROOT, "build", "model")

LONG_LOSSLESS_STEPS = 1000000
LONG_SLOW_STEPS = 50000
AMPLITUDE_BOUND = 0.02
SLOW_CIRCUIT_BOUND = 2.0
SLOW_IMAGE_BOUND = 2.0
CLAMP_TOLERANCE = 0.02
SETTLE_BOUND = 2.0**-14
BOUND_DTS = (1, 2, 3, 100, 3277, 21845, 32768, 32769, 40414, 65407, 65408, 65535, 65536)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            print("pass  %s %s" % (name, detail))
        else:
            self.failed += 1
            print("FAIL  %s %s" % (name, detail))


# ---------------------------------------------------------------------------
# Operations
# ---------------------------------------------------------------------------

def check_operations(checks):
    checks.expect(term(0, 60) == 0 and term(3, 2) == 12 and term(-5, -1) == -3,
                  "term", "shifts")
    checks.expect(term(1, 50) == (1 << 44) - 1 and term(-1 << 15, 45) == -(1 << 44)
                  and term(1 << 14, 30) == (1 << 44) - 1, "term clamp")
    checks.expect(norm(0, -30) == (0, -30) and norm(32767, 0) == (32767, 0)
                  and norm(-32768, 0) == (-32768, 0), "norm in range")
    checks.expect(norm(65535, 0) == (32767, 1) and norm(-65537, 3) == (-16384, 5)
                  and norm(-65536, 0) == (-32768, 1) and norm(98303, 0) == (24576, 2),
                  "norm rounding")
    checks.expect([sample_of(x) for x in (0x7FFFFFFF, -(1 << 31), 0x8000, 0x7FFF)]
                  == [32767, -32768, 1, 0], "sample rounding")


# ---------------------------------------------------------------------------
# Exponential unit against double precision
# ---------------------------------------------------------------------------

def check_exponential(checks):
    exp_table = make_exp_table()
    sincos_table = make_sincos_table()
    worst_d = 0.0
    worst_f = 0.0
    worst_magnitude = 0.0
    for sigma_m, es in ((0, 0), (-26844, -28), (-16777, -24), (-20000, -16), (-16384, -12)):
        for omega_m, eo, real in ((0, 0, 1), (32044, -25, 0), (-25789, -21, 0), (16650, -15, 0)):
            for dt in (1, 3277, 21845, 40414, 65536):
                unit = exp_unit(sigma_m, es, omega_m, eo, real, dt, exp_table, sincos_table)
                h = dt / 65536
                a = sigma_m * 2.0**es * h
                theta = 0.0 if real else 2 * math.pi * omega_m * 2.0**eo * h
                exact = cmath.exp(complex(a, theta)) - 1
                model = complex(unit["dre_m"] * 2.0**unit["dre_e"],
                                unit["dim_m"] * 2.0**unit["dim_e"])
                phi = 1.0 if a == 0 else math.expm1(a) / a
                worst_d = max(worst_d, abs(model - exact))
                worst_f = max(worst_f, abs(unit["f_m"] * 2.0**unit["f_e"] - h * phi) / (h * phi))
                if sigma_m == 0:
                    # Below 0.01 rad the half angle keeps |1 + D| to 1e-9, above it the
                    # 16-bit mantissas of D set the limit.
                    limit = 2e-9 if abs(theta) < 0.01 else 2.0**-15 * abs(model)
                    worst_magnitude = max(worst_magnitude, abs(abs(1 + model) - 1) / limit)
    checks.expect(worst_d < 5e-5, "exp unit D", "largest error %.2e" % worst_d)
    checks.expect(worst_f < 5e-5, "exp unit F", "largest relative error %.2e" % worst_f)
    checks.expect(worst_magnitude <= 1, "exp unit lossless |1 + D|",
                  "largest error %.2f of its limit" % worst_magnitude)


def real_unit(sigma, dt, exp_table, sincos_table):
    """D and F of a real mode with sigma T as the host stores it."""
    (sigma_m,), es = quantize([sigma])
    unit = exp_unit(sigma_m, es, 0, 0, 1, dt, exp_table, sincos_table)
    return unit, unit["dre_m"] * 2.0**unit["dre_e"], unit["f_m"] * 2.0**unit["f_e"]


def check_table_bound(checks):
    """A real mode at sigma T = -511/64, the fastest that the table holds,
    over whole and partial sub-intervals, and one table step beyond it. The
    settled state -F b / D must be -b / lambda at the bound, and beyond it
    the clamp holds a whole step at the bound."""
    exp_table = make_exp_table()
    sincos_table = make_sincos_table()
    limit = gen_cases.DECAY_LIMIT
    worst_d = 0.0
    worst_f = 0.0
    worst_settle = 0.0
    for dt in BOUND_DTS:
        _, d, f = real_unit(-limit, dt, exp_table, sincos_table)
        h = dt / 65536
        exact = h * math.expm1(-limit * h) / (-limit * h)
        worst_d = max(worst_d, abs(d - math.expm1(-limit * h)))
        worst_f = max(worst_f, abs(f - exact) / exact)
        worst_settle = max(worst_settle, abs(-f / d * limit - 1))
    checks.expect(worst_d < 5e-5 and worst_f < 5e-5 and worst_settle < SETTLE_BOUND,
                  "exp unit at sigma T = -511/64",
                  "largest D error %.2e, F %.2e, settled state %.2e of b / lambda"
                  % (worst_d, worst_f, worst_settle))

    rate = gen_cases.BEYOND_RATE
    at_bound, _, _ = real_unit(-limit, 65536, exp_table, sincos_table)
    beyond, d, f = real_unit(-rate, 65536, exp_table, sincos_table)
    same = all(at_bound[key] == beyond[key] for key in ("NA", "dre_m", "dre_e", "f_m", "f_e"))
    settle = -f / d
    checks.expect(same and abs(settle * rate - rate / limit) < SETTLE_BOUND,
                  "exp unit at sigma T = -%g, clamped" % rate,
                  "a whole step gives the D and F of -511/64 and settles at %.6f T, "
                  "%.4f times 1 / %g" % (settle, settle * rate, rate))


def rotated(unit, sincos_table, d2_offset=0, sdr_offset=0):
    """D of a complex mode from its half-angle products, with D2 and the
    product SIN[j] DR moved by the given units."""
    word = sincos_table[unit["j"]]
    sine = signed(word >> 32, 32)
    cosine = signed(word, 32)
    dr = unit["DR"]
    d2 = unit["D2"] + d2_offset
    s = sine + ((cosine * dr) >> 30) - ((sine * d2) >> 30)
    c = cosine - ((sine * dr) >> 30) - sdr_offset - ((cosine * d2) >> 30)
    s2 = (s * s) >> 29
    sc = (s * c) >> 29
    dre = -unit["A"] - ((s2 * unit["EA"]) >> 30)
    dim = (sc * unit["EA"]) >> 30
    return norm(dre, -30) + norm(dim, -30)


def check_rotation(checks):
    """Every step of the rotation case holds a sub-interval at which a
    one-unit change of D2 or of SIN[j] DR moves the 16-bit D of a mode."""
    exp_table = make_exp_table()
    sincos_table = make_sincos_table()
    case = case_named("rotation")
    point = OperatingPoint(case.scaled(case.modes))
    same = True
    reached = 0
    steps = split_events(case.events)
    for step in steps:
        found = False
        for mode, dt in step:
            for fields in point.modes[mode]["eigen"]:
                if fields["real"]:
                    continue
                unit = exp_unit(fields["sigma"], fields["es"], fields["omega"], fields["eo"], 0,
                                dt, exp_table, sincos_table)
                plain = rotated(unit, sincos_table)
                same = same and plain == (unit["dre_m"], unit["dre_e"], unit["dim_m"],
                                          unit["dim_e"])
                for offsets in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                    found = found or rotated(unit, sincos_table, *offsets) != plain
        reached += found
    checks.expect(same, "rotation products", "D recomputed from them equals the model's")
    checks.expect(reached == len(steps), "rotation steps",
                  "%d of %d steps move D with a last-place change of D2 or SIN[j] DR"
                  % (reached, len(steps)))


# ---------------------------------------------------------------------------
# Sequencer and swap
# ---------------------------------------------------------------------------

def check_sequencer(checks):
    end = gen_cases.END
    edge = gen_cases.edge
    events = [edge(0, 3), edge(100, 4), edge(100, 5), edge(50, 6), edge(65535, 7), end,
              end, edge(30000, 1), end]
    steps = split_events(events)
    expected = [[(3, 100), (6, 65435), (7, 1)], [(7, 65536)], [(7, 30000), (1, 35536)]]
    checks.expect(steps == expected, "sequencer sub-intervals", str(steps))
    sequencer = Sequencer()
    for word in events[:4]:
        sequencer.event(word)
    checks.expect(sequencer.order_error, "sequencer order error")

    solver = Solver()
    solver.swap()
    trace = solver.run_event(edge(1000, 1)) + solver.run_event(end)
    solver.swap()
    trace += solver.run_event(edge(2000, 0))
    trace += solver.run_event(end) + solver.run_event(end)
    tags = [entry["tag"] for entry in trace]
    checks.expect(tags == [1, 1, 0, 0, 0] and solver.swap_step == 1,
                  "swap at a step's first sub-interval", str(tags))


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def compare_trees(checks, generated):
    mismatched = []
    missing = []
    for directory, _, files in os.walk(generated):
        relative = os.path.relpath(directory, generated)
        for name in sorted(files):
            committed = os.path.join(CASES_DIR, relative, name)
            if not os.path.exists(committed):
                missing.append(os.path.join(relative, name))
            elif not filecmp.cmp(os.path.join(directory, name), committed, shallow=False):
                mismatched.append(os.path.join(relative, name))
    checks.expect(not missing, "committed files present", " ".join(missing))
    checks.expect(not mismatched, "committed files equal to regenerated ones",
                  " ".join(mismatched))


def check_cases(checks, perturb_exp):
    os.makedirs(BUILD_DIR, exist_ok=True)
    generated = tempfile.mkdtemp(prefix="cases_", dir=BUILD_DIR)
    try:
        errors = gen_cases.generate(generated, perturb_exp=perturb_exp, verbose=False)
        compare_trees(checks, generated)
    finally:
        shutil.rmtree(generated)
    for name, error in errors.items():
        if "clamp" in error:
            check_clamp(checks, name, error)
            continue
        checks.expect(error["circuit"] <= error["circuit_bound"]
                      and error["image"] <= error["image_bound"], "bound " + name,
                      "circuit %.3f <= %d, image %.3f <= %d sample LSB"
                      % (error["circuit"], error["circuit_bound"], error["image"],
                         error["image_bound"]))


def check_clamp(checks, name, error):
    """A real mode beyond the table must follow the clamped image, and the
    clamp must move its settled state by the predicted offset. The host's
    rules must refuse such a mode."""
    case = case_named(name)
    try:
        OperatingPoint(case.scaled(case.modes))
        refused = ""
    except ValueError as reason:
        refused = str(reason)
    checks.expect(refused != "", "host rules refuse " + name, refused)

    expected = gen_cases.clamp_offset(gen_cases.BEYOND_RATE)
    limit = error["image_bound"]
    checks.expect(error["image"] <= limit and abs(error["clamp"] - expected) < CLAMP_TOLERANCE
                  and error["circuit"] >= expected - limit, "clamp " + name,
                  "clamped image %.3f <= %d, clamp moves the settled state by %.3f "
                  "(expected %.3f), circuit %.3f sample LSB"
                  % (error["image"], limit, error["clamp"], expected, error["circuit"]))


# ---------------------------------------------------------------------------
# Long runs
# ---------------------------------------------------------------------------

def case_named(name):
    return next(case for case in gen_cases.make_cases() if case.name == name)


def check_long_lossless(checks):
    case = case_named("lossless")
    point = OperatingPoint(case.scaled(case.modes))
    solver = Solver()
    for addr, data in point.axi_writes():
        solver.axi_write(addr, data)
    solver.swap(immediate=True)
    for i, value in enumerate(case.initial_states()):
        solver.set_state(i, value)
    lsb = case.full_scale / 2.0**31
    energies = []
    for word in gen_cases.lossless_events(LONG_LOSSLESS_STEPS):
        solver.run_event(word)
        if word & gen_cases.END:
            energies.append(gen_cases.tank_energies(np.asarray(solver.states) * lsb))
    energies = np.asarray(energies)
    window = len(energies) // 100
    for tank, label in enumerate(("955 Hz", "12.3 kHz")):
        first = energies[:window, tank].mean()
        last = energies[-window:, tank].mean()
        change = math.sqrt(last / first) - 1
        checks.expect(abs(change) < AMPLITUDE_BOUND, "lossless %s amplitude" % label,
                      "changed by %+.4f%% over %d steps" % (100 * change, LONG_LOSSLESS_STEPS))


def check_long_slow(checks):
    case = case_named("slow")
    events = gen_cases.slow_events(LONG_SLOW_STEPS)
    point = OperatingPoint(case.scaled(case.modes))
    x0 = case.initial_states()
    steps = split_events(events)
    model = np.asarray(run_model([point], x0, events).step_states, dtype=float)
    circuit = Reference(case.scaled(case.modes)).run(x0, steps)
    image = ImageReference(point).run(x0, steps)
    circuit_error = np.abs(model - circuit).max() / gen_cases.SAMPLE_LSB
    image_error = np.abs(model - image).max() / gen_cases.SAMPLE_LSB
    checks.expect(circuit_error <= SLOW_CIRCUIT_BOUND and image_error <= SLOW_IMAGE_BOUND,
                  "slow full transient", "%d steps, circuit %.3f, image %.3f sample LSB"
                  % (LONG_SLOW_STEPS, circuit_error, image_error))


def main():
    parser = argparse.ArgumentParser(description="Checks the model and the committed cases.")
    parser.add_argument("--long", action="store_true",
                        help="also run the lossless tanks over 1e6 steps and the slow "
                             "capacitors over their full transient")
    parser.add_argument("--perturb-exp", type=int, metavar="J",
                        help="regenerate with a bit of exponential table word J flipped")
    args = parser.parse_args()

    checks = Checks()
    check_operations(checks)
    check_exponential(checks)
    check_table_bound(checks)
    check_rotation(checks)
    check_sequencer(checks)
    check_cases(checks, args.perturb_exp)
    if args.long:
        check_long_slow(checks)
        check_long_lossless(checks)
    print("check_model: %d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
