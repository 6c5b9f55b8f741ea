# ===========================================================================
# reference.py : double-precision converter reference and host image
# ===========================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from solver_model import STEP_TICKS, Solver  # noqa: E402

# Circuits are written for a 1 us step. The images are in units of the
# step, so they also stand for the 2 us step of three lanes, times doubled.
STEP_TIME = 1e-6
EXPONENT_MIN = -64
EXPONENT_MAX = 63


# ---------------------------------------------------------------------------
# Exact integration
# ---------------------------------------------------------------------------

def expm(matrix):
    """Matrix exponential by scaling and squaring of a Taylor series."""
    matrix = np.asarray(matrix, dtype=float)
    size = matrix.shape[0]
    magnitude = np.abs(matrix).sum(axis=0).max()
    squarings = max(0, int(math.ceil(math.log2(magnitude))) + 1) if magnitude > 0 else 0
    scaled = matrix / 2.0**squarings

    # Twenty terms at a norm of at most 1/2 leave a remainder far below
    # one unit in the last place.
    result = np.eye(size)
    power = np.eye(size)
    for n in range(1, 21):
        power = power @ scaled / n
        result = result + power
    for _ in range(squarings):
        result = result @ result
    return result


def discretize(a_matrix, forcing, h):
    """Transition and forced response of x' = A x + f over h."""
    size = a_matrix.shape[0]

    # The forcing column is scaled to the size of A h, since a large column
    # would call for extra squarings that cost the slow modes their precision.
    scale = max(1.0, np.abs(forcing).sum() / max(np.abs(a_matrix).sum(axis=0).max(), 1e-300))
    augmented = np.zeros((size + 1, size + 1))
    augmented[:size, :size] = a_matrix * h
    augmented[:size, size] = forcing * h / scale
    exponential = expm(augmented)
    return exponential[:size, :size], exponential[:size, size] * scale


class Reference:
    """Exact switched integration of per-mode A and f in state units."""

    def __init__(self, modes, step_time=STEP_TIME):
        self.modes = {mode: (np.asarray(a, dtype=float), np.asarray(f, dtype=float))
                      for mode, (a, f) in modes.items()}
        self.step_time = step_time
        self.cache = {}

    def transition(self, mode, dt):
        key = (mode, dt)
        if key not in self.cache:
            a_matrix, forcing = self.modes[mode]
            self.cache[key] = discretize(a_matrix, forcing, dt * self.step_time / STEP_TICKS)
        return self.cache[key]

    def run(self, x0, steps):
        """States after each step, for steps given as lists of (mode, dt)."""
        x = np.asarray(x0, dtype=float)
        result = np.zeros((len(steps), len(x)))
        for index, step in enumerate(steps):
            for mode, dt in step:
                phi, gamma = self.transition(mode, dt)
                x = phi @ x + gamma
            result[index] = x
        return result


# ---------------------------------------------------------------------------
# Operating-point image
# ---------------------------------------------------------------------------

def quantize(values):
    """Shared exponent and 16-bit mantissas of a set of real values."""
    values = np.asarray(values, dtype=float).ravel()
    largest = float(np.max(np.abs(values))) if values.size else 0.0
    if largest == 0.0:
        return [0] * values.size, 0
    exponent = math.floor(math.log2(largest)) - 14
    exponent = max(exponent, EXPONENT_MIN)
    while True:
        mantissas = [math.floor(v / 2.0**exponent + 0.5) for v in values]
        if max(abs(m) for m in mantissas) <= 32767 or exponent > EXPONENT_MAX:
            break
        exponent += 1
    if exponent > EXPONENT_MAX:
        raise ValueError("value %g out of the exponent range" % largest)
    return mantissas, exponent


def eigen_modes(a_matrix, step_time=STEP_TIME):
    """Eigenvalues and eigenvectors, conjugate pairs adjacent, real modes last."""
    values, vectors = np.linalg.eig(a_matrix)
    size = len(values)
    scale = max(np.max(np.abs(values)), 1.0 / step_time)
    threshold = 1e-9 / step_time
    order = sorted(range(size), key=lambda k: (abs(values[k].imag) <= threshold,
                                               -abs(values[k].imag), values[k].imag < 0,
                                               -values[k].real))
    lam = []
    columns = []
    real = []
    k = 0
    while k < size:
        value = values[order[k]]
        vector = vectors[:, order[k]]
        if abs(value.imag) <= threshold:
            if abs(value.real) <= threshold:
                value = 0.0
            vector = vector.real / np.max(np.abs(vector.real)) * np.sign(
                vector.real[np.argmax(np.abs(vector.real))])
            lam.append(complex(value.real, 0.0))
            columns.append(vector.astype(complex))
            real.append(True)
            k += 1
            continue
        if value.imag < 0:
            value = value.conjugate()
            vector = vector.conjugate()
        peak = vector[np.argmax(np.abs(vector))]
        vector = vector / peak
        lam.extend([value, value.conjugate()])
        columns.extend([vector, vector.conjugate()])
        real.extend([False, False])
        k += 2
    lam = np.array(lam)
    separation = min(abs(lam[i] - lam[j]) for i in range(size) for j in range(i + 1, size))
    if separation < 1e-6 * scale:
        raise ValueError("eigenvalues are not distinct")
    return lam, np.array(columns).T, real


class OperatingPoint:
    """Host image of one operating point: quantized V, Vinv, lambda, c or b.
    host_rules=False builds an image that breaks the host's ranges, to show
    what the solver does with it."""

    def __init__(self, modes, step_time=STEP_TIME, host_rules=True):
        self.step_time = step_time
        self.host_rules = host_rules
        self.modes = {}
        for mode, (a_matrix, forcing) in sorted(modes.items()):
            self.modes[mode] = self.build(np.asarray(a_matrix, dtype=float),
                                          np.asarray(forcing, dtype=float))

    def build(self, a_matrix, forcing):
        step_time = self.step_time
        lam, v_matrix, real = eigen_modes(a_matrix, step_time)
        size = len(lam)
        vinv = np.linalg.inv(v_matrix)
        for k in range(size):
            if real[k]:
                vinv[k] = vinv[k].real
            elif k > 0 and lam[k] == lam[k - 1].conjugate() and lam[k].imag < 0:
                vinv[k] = vinv[k - 1].conjugate()

        # V and Vinv are rounded each on its own, since an inverse of the
        # rounded V moves the eigenvectors and costs more near resonance.
        rows = []
        for r in range(size):
            vinv_m, ei = quantize(np.concatenate([vinv[r].real, vinv[r].imag]))
            v_m, ev = quantize(np.concatenate([v_matrix[r].real, v_matrix[r].imag]))
            rows.append(dict(vinv_re=vinv_m[:size], vinv_im=vinv_m[size:], ei=ei,
                             v_re=v_m[:size], v_im=v_m[size:], ev=ev))

        # forcing in modal coordinates
        b = vinv @ forcing
        gains = []
        for k in range(size):
            if real[k]:
                gains.append(complex(b[k].real * step_time, 0.0))
            else:
                gains.append(b[k] / lam[k])

        image = dict(lam=lam, v=v_matrix, vinv=vinv, b=b, gain=np.array(gains), real=real,
                     rows=rows, eigen=[])
        for k in range(size):
            sigma = min(lam[k].real, 0.0) * step_time
            (sigma_m,), es = quantize([sigma])
            if real[k]:
                omega_m, eo = 0, 0
            else:
                (omega_m,), eo = quantize([lam[k].imag * step_time / (2 * math.pi)])
            gain_m, eg = quantize([gains[k].real, gains[k].imag])
            image["eigen"].append(dict(sigma=sigma_m, es=es, omega=omega_m, eo=eo,
                                       g_re=gain_m[0], g_im=gain_m[1], eg=eg,
                                       real=int(real[k])))
        if self.host_rules:
            check_host_rules(image)
        return image

    def coef_words(self, mode):
        """Words of row r at entries 0 to 12, one list per row."""
        image = self.modes[mode]
        words = []
        for row in image["rows"]:
            entries = []
            for i in range(6):
                entries.append((row["vinv_re"][i] & 0xFFFF) << 16 | (row["vinv_im"][i] & 0xFFFF))
            for k in range(6):
                entries.append((row["v_re"][k] & 0xFFFF) << 16 | (row["v_im"][k] & 0xFFFF))
            entries.append((row["ev"] & 0xFF) << 8 | (row["ei"] & 0xFF))
            words.append(entries)
        return words

    def eigen_words(self, mode):
        """Words at entries 0 to 5 and 8 to 13, as (entry, word) pairs."""
        words = []
        for k, unit in enumerate(self.modes[mode]["eigen"]):
            value = ((unit["sigma"] & 0xFFFF) << 48 | (unit["omega"] & 0xFFFF) << 32
                     | (unit["g_re"] & 0xFFFF) << 16 | (unit["g_im"] & 0xFFFF))
            exponents = ((unit["es"] & 0xFF) | (unit["eo"] & 0xFF) << 8
                         | (unit["eg"] & 0xFF) << 16 | unit["real"] << 24)
            words.append((k, value))
            words.append((8 + k, exponents))
        return sorted(words)

    def axi_writes(self):
        """Host writes that load the image into the shadow windows."""
        writes = []
        for mode in self.modes:
            for r, entries in enumerate(self.coef_words(mode)):
                for entry, word in enumerate(entries):
                    writes.append((0x4000 + r * 0x800 + 4 * (mode * 16 + entry), word))
        for mode in self.modes:
            for entry, word in self.eigen_words(mode):
                base = 0x1000 + 8 * (mode * 16 + entry)
                writes.append((base, word & 0xFFFFFFFF))
                writes.append((base + 4, word >> 32))
        return writes


def check_host_rules(image):
    """Raises for a mode outside the ranges that the host must keep."""
    for k, unit in enumerate(image["eigen"]):
        if unit["real"]:
            if unit["sigma"] * 2.0**unit["es"] < -511 / 64:
                raise ValueError("real mode %d decays faster than 511/64 per step" % k)
            continue
        preset = max(abs(unit["g_re"]), abs(unit["g_im"])) * 2.0**(unit["eg"]
                                                                    - image["rows"][k]["ei"])
        if preset >= 2.0**44:
            raise ValueError("complex mode %d has a preset of 2^%.2f" % (k, math.log2(preset)))


# ---------------------------------------------------------------------------
# Image in double precision
# ---------------------------------------------------------------------------

class ImageReference:
    """The solver's update on the quantized image, in double precision.
    decay_limit clamps -sigma h as the exponential unit does."""

    def __init__(self, point, decay_limit=None):
        self.step_time = point.step_time
        self.decay_limit = decay_limit
        self.modes = {}
        for mode, image in point.modes.items():
            rows = image["rows"]
            v_matrix = np.array([[complex(row["v_re"][k], row["v_im"][k]) * 2.0**row["ev"]
                                  for k in range(6)] for row in rows])
            vinv = np.array([[complex(row["vinv_re"][i], row["vinv_im"][i]) * 2.0**row["ei"]
                              for i in range(6)] for row in rows])
            lam = []
            gains = []
            for unit in image["eigen"]:
                sigma = min(unit["sigma"] * 2.0**unit["es"], 0.0)
                omega = 0.0 if unit["real"] else 2 * math.pi * unit["omega"] * 2.0**unit["eo"]
                lam.append(complex(sigma, omega))
                gains.append(complex(unit["g_re"], unit["g_im"]) * 2.0**unit["eg"])
            real = np.array([bool(unit["real"]) for unit in image["eigen"]])
            self.modes[mode] = (v_matrix, vinv, np.array(lam), np.array(gains), real)
        self.cache = {}

    def factors(self, mode, dt):
        key = (mode, dt)
        if key not in self.cache:
            lam = self.modes[mode][2]
            a = lam * dt / STEP_TICKS
            if self.decay_limit is not None:
                a = np.maximum(a.real, -self.decay_limit) + 1j * a.imag
            d = np.expm1(a.real) * np.exp(1j * a.imag) + (np.exp(1j * a.imag) - 1)
            safe = np.where(a.real == 0, 1.0, a.real)
            f = np.where(a.real == 0, 1.0, np.expm1(a.real) / safe) * dt / STEP_TICKS
            self.cache[key] = d, f
        return self.cache[key]

    def run(self, x0, steps):
        x = np.asarray(x0, dtype=float)
        result = np.zeros((len(steps), len(x)))
        for index, step in enumerate(steps):
            for mode, dt in step:
                v_matrix, vinv, lam, gains, real = self.modes[mode]
                d, f = self.factors(mode, dt)
                z = vinv @ x
                dz = np.where(real, d * z + f * gains.real, d * (z + gains))
                x = x + (v_matrix @ dz).real
            result[index] = x
        return result


# ---------------------------------------------------------------------------
# Model against reference
# ---------------------------------------------------------------------------

def run_model(points, x0, events, swap_step=None, solver=None):
    """States after each step of the model. points is [A] or [A, B]."""
    solver = solver or Solver()
    for addr, data in points[0].axi_writes():
        solver.axi_write(addr, data)
    solver.swap(immediate=True)
    for i, value in enumerate(x0):
        solver.set_state(i, value)
    loaded_b = False
    for word in events:
        if swap_step is not None and not loaded_b and solver.sequencer.first \
                and solver.step_count == swap_step:
            for addr, data in points[1].axi_writes():
                solver.axi_write(addr, data)
            solver.swap()
            loaded_b = True
        solver.run_event(word)
    return solver


def compare(reference_states, model_states):
    """Largest difference in state units, per state and overall."""
    model = np.asarray(model_states, dtype=float)
    error = np.abs(model - reference_states)
    return error.max(axis=0), float(error.max())
