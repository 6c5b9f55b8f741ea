# ===========================================================================
# solver_model.py : bit-accurate model of the solver
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import make_exp_table, make_sincos_table  # noqa: E402

NUM_STATES = 6
STEP_TICKS = 65536
TERM_LIMIT = 1 << 44
SIN_COS_K = 1686629713


# ---------------------------------------------------------------------------
# Integer operations
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def shift(value, places):
    if places >= 0:
        return value << places
    return value >> -places


def term(m, s):
    if m == 0:
        return 0
    if s >= 0:
        value = m << min(s, 45)
    else:
        value = m >> min(-s, 63)
    return max(-TERM_LIMIT, min(TERM_LIMIT - 1, value))


def norm(v, e):
    if v == 0:
        return 0, e
    n = max(0, (v if v >= 0 else ~v).bit_length() - 15)
    if n == 0:
        return v, e
    m = (v + (1 << (n - 1))) >> n
    return min(m, 32767), e + n


def sat32(v):
    return max(-(1 << 31), min((1 << 31) - 1, v))


def sat16(v):
    return max(-(1 << 15), min((1 << 15) - 1, v))


def sample_of(x):
    return sat16((x + (1 << 15)) >> 16)


STATE_MAX = (1 << 31) - 1
STATE_MIN = -(1 << 31)

# Sub-intervals that still run after the one whose state write sets the first
# flag while HALT_SAT is set, by the row group of that flag, at three lanes
# and with the events queued ahead (specification, section 2.5)
HALT_FOLLOWING = {"rows 0 to 2": 2, "rows 3 to 5": 3}


def saturation_flags(states):
    """STATUS bits 15:10 (bit i here) that a state write of the lanes sets:
    those states that the write leaves at an end of the range, whether sat32
    clamped the sum or the exact sum is the end (specification, section 2.4)."""
    return sum(1 << i for i, x in enumerate(states) if x in (STATE_MAX, STATE_MIN))


# ---------------------------------------------------------------------------
# Exponential unit
# ---------------------------------------------------------------------------

def exp_unit(sigma_m, es, omega_m, eo, real, dt, exp_table, sincos_table):
    # decay argument
    product = sigma_m * dt
    na = min(max(shift(-product, es + 14), 0), 511 << 24)
    i0 = na >> 24
    fraction = na & ((1 << 24) - 1)
    i1 = min(i0 + 1, 511)

    # exponential and phi1
    ue = [exp_table[i] >> 16 for i in (i0, i1)]
    up = [exp_table[i] & 0xFFFF for i in (i0, i1)]
    if fraction >= 1 << 23:
        j_exp = i1
        ue_near = ue[1]
        d = fraction - (1 << 24)
    else:
        j_exp = i0
        ue_near = ue[0]
        d = fraction
    phi = (1 << 30) - (up[0] * (1 << 14) + (((up[1] - up[0]) * fraction) >> 10))
    if real:
        a = (na * phi) >> 30
    else:
        a = ue_near * (1 << 14) + (((65536 - ue_near) * d) >> 16)
    ea = (1 << 30) - a

    # half angle
    if real:
        ph = 0
    else:
        ph = shift(omega_m * dt, eo + 15) & 0xFFFFFFFF
    j = ((ph + (1 << 22)) >> 23) % 512
    residual = ((ph + (1 << 22)) % (1 << 23)) - (1 << 22)
    dr = (residual * SIN_COS_K) >> 30

    # sine and cosine of the half angle
    word = sincos_table[j]
    sin_j = signed(word >> 32, 32)
    cos_j = signed(word, 32)
    d2 = (dr * dr) >> 31
    s = sin_j + ((cos_j * dr) >> 30) - ((sin_j * d2) >> 30)
    c = cos_j - ((sin_j * dr) >> 30) - ((cos_j * d2) >> 30)
    s2 = (s * s) >> 29
    sc = (s * c) >> 29

    # results
    dre = -a - ((s2 * ea) >> 30)
    dim = (sc * ea) >> 30
    dre_m, dre_e = norm(dre, -30)
    dim_m, dim_e = norm(dim, -30)
    f_m, f_e = norm(phi * dt, -46)
    return dict(dre_m=dre_m, dre_e=dre_e, dim_m=dim_m, dim_e=dim_e,
                f_m=f_m, f_e=f_e, P=product, NA=na, i0=i0, i1=i1,
                dF=fraction, j_exp=j_exp, d=d, A=a, EA=ea, PHI=phi,
                PH=ph, j=j, DT=residual, DR=dr, D2=d2, S=s, C=c,
                S2=s2, SC=sc, DRE=dre, DIM=dim)


# ---------------------------------------------------------------------------
# Word fields
# ---------------------------------------------------------------------------

def coef_fields(words):
    fields = dict(vinv_re=[], vinv_im=[], v_re=[], v_im=[])
    for entry in range(6):
        fields["vinv_re"].append(signed(words[entry] >> 16, 16))
        fields["vinv_im"].append(signed(words[entry], 16))
        fields["v_re"].append(signed(words[6 + entry] >> 16, 16))
        fields["v_im"].append(signed(words[6 + entry], 16))
    fields["ev"] = signed(words[12] >> 8, 8)
    fields["ei"] = signed(words[12], 8)
    return fields


def eigen_fields(value_word, exponent_word):
    return dict(sigma=signed(value_word >> 48, 16),
                omega=signed(value_word >> 32, 16),
                g_re=signed(value_word >> 16, 16),
                g_im=signed(value_word, 16),
                es=signed(exponent_word, 8),
                eo=signed(exponent_word >> 8, 8),
                eg=signed(exponent_word >> 16, 8),
                real=(exponent_word >> 24) & 1)


# ---------------------------------------------------------------------------
# Sequencer
# ---------------------------------------------------------------------------

class Sequencer:
    def __init__(self):
        self.mode = 0
        self.time = 0
        self.first = True
        self.order_error = False

    def event(self, word):
        """Returns the sub-interval that the event ends, or None."""
        if word >> 31 & 1:
            dt = STEP_TICKS - self.time
            descriptor = dict(mode=self.mode, dt=dt, first=self.first, last=True)
            self.time = 0
            self.first = True
            return descriptor

        time = word & 0xFFFF
        if time < self.time:
            time = self.time
            self.order_error = True
        descriptor = None
        if time > self.time:
            descriptor = dict(mode=self.mode, dt=time - self.time,
                              first=self.first, last=False)
            self.first = False
        self.time = time
        self.mode = (word >> 16) & 0x1F
        return descriptor


def split_events(events):
    """Sub-intervals of each step, as lists of (mode, dt)."""
    sequencer = Sequencer()
    steps = []
    current = []
    for word in events:
        descriptor = sequencer.event(word)
        if descriptor is None:
            continue
        current.append((descriptor["mode"], descriptor["dt"]))
        if descriptor["last"]:
            steps.append(current)
            current = []
    return steps


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

class Solver:
    def __init__(self, exp_table=None, sincos_table=None):
        self.exp_table = list(exp_table or make_exp_table())
        self.sincos_table = list(sincos_table or make_sincos_table())
        self.coef = [[[0] * 512 for _ in range(NUM_STATES)] for _ in range(2)]
        self.eigen = [[0] * 512 for _ in range(2)]
        self.states = [0] * NUM_STATES
        self.sequencer = Sequencer()
        self.tag = 0
        self.swap_pending = False
        self.step_count = 0
        self.subinterval_count = 0
        self.swap_step = 0
        self.samples = []
        self.step_states = []
        self.saturations = 0
        # STATUS.SATURATED0..5 as bits 0 to 5: sticky, set by the lanes' state
        # writes alone, cleared by the host's write of 1 and by the solver
        # reset. subinterval_flags holds the bits that each sub-interval's
        # state writes set, in the order the sub-intervals ran.
        self.saturated = 0
        self.subinterval_flags = []
        # CTRL.HALT_SAT (release 1.5). following counts the sub-intervals
        # still in flight after a flag stopped the run, None while none did.
        self.halt_sat = False
        self.following = None
        self.events_taken = 0
        self.exp_cache = {}
        self.coef_cache = {}

    # host port
    def load_coef(self, bank, row, addr, word32):
        self.coef[bank][row][addr] = word32 & 0xFFFFFFFF
        self.coef_cache.clear()

    def load_eigen(self, bank, addr, word64):
        self.eigen[bank][addr] = word64 & 0xFFFFFFFFFFFFFFFF

    def load_exp_table(self, j, word32):
        self.exp_table[j] = word32 & 0xFFFFFFFF
        self.exp_cache.clear()

    def load_sincos_table(self, j, word64):
        self.sincos_table[j] = word64 & 0xFFFFFFFFFFFFFFFF
        self.exp_cache.clear()

    def set_state(self, i, value):
        """Host write of STATEi: never sets a saturation flag."""
        self.states[i] = signed(value, 32)

    def clear_saturated(self, mask):
        """Host write of STATUS with bits 15:10 given as bits 5:0 of mask (W1C)."""
        self.saturated &= ~mask & 0x3F

    def reset_saturated(self):
        """The solver reset, which every power-up applies, clears every flag
        and HALT_SAT."""
        self.saturated = 0
        self.halt_sat = False
        self.following = None

    def set_halt_sat(self, value):
        """CTRL.HALT_SAT as an accepted CTRL write leaves it."""
        self.halt_sat = bool(value)

    @property
    def halted(self):
        """RUN is held clear: HALT_SAT and a flag are set, and no sub-interval
        taken before the halt is still to run."""
        return self.halt_sat and self.saturated != 0 and not self.following

    def swap(self, immediate=False):
        """Requests a swap. immediate models a request while stopped and idle."""
        if immediate:
            self.tag ^= 1
            self.swap_pending = False
            self.swap_step = self.step_count
        else:
            self.swap_pending = True

    @property
    def active_tag(self):
        return self.tag

    @property
    def shadow_tag(self):
        return 1 - self.tag

    @property
    def order_error(self):
        return self.sequencer.order_error

    def axi_write(self, addr, data):
        """Host write to a window of the interface address map."""
        data &= 0xFFFFFFFF
        shadow = self.shadow_tag
        if 0x1000 <= addr < 0x2000:
            index = (addr >> 3) & 0x1FF
            self.eigen[shadow][index] = merge_half(self.eigen[shadow][index], addr, data)
        elif 0x2000 <= addr < 0x2800:
            self.load_exp_table((addr >> 2) & 0x1FF, data)
        elif 0x3000 <= addr < 0x4000:
            index = (addr >> 3) & 0x1FF
            self.load_sincos_table(index, merge_half(self.sincos_table[index], addr, data))
        elif 0x4000 <= addr < 0x7000:
            self.load_coef(shadow, (addr - 0x4000) >> 11, (addr >> 2) & 0x1FF, data)
        else:
            raise ValueError("no solver memory at 0x%04x" % addr)

    # exponential unit of one switch mode
    def exponentials(self, tag, mode, dt):
        words = tuple(self.eigen[tag][mode * 16 + k] for k in range(6))
        words += tuple(self.eigen[tag][mode * 16 + 8 + k] for k in range(6))
        key = (words, dt)
        if key not in self.exp_cache:
            modes = []
            for k in range(6):
                fields = eigen_fields(words[k], words[6 + k])
                result = exp_unit(fields["sigma"], fields["es"], fields["omega"],
                                  fields["eo"], fields["real"], dt,
                                  self.exp_table, self.sincos_table)
                result.update(fields)
                modes.append(result)
            self.exp_cache[key] = modes
        return self.exp_cache[key]

    # one sub-interval in the lanes
    def run_subinterval(self, mode, dt, tag):
        modes = self.exponentials(tag, mode, dt)
        if (tag, mode) not in self.coef_cache:
            self.coef_cache[tag, mode] = [coef_fields(self.coef[tag][r][mode * 16:mode * 16 + 13])
                                          for r in range(NUM_STATES)]
        rows = self.coef_cache[tag, mode]

        # block normalization
        widest = max((x if x >= 0 else ~x).bit_length() for x in self.states)
        ex = min(max(widest - 15, 0), 16)
        xm = [x >> ex for x in self.states]

        # projection
        lanes = []
        for r in range(NUM_STATES):
            row = rows[r]
            unit = modes[r]
            ep = row["ei"] + ex
            if unit["real"]:
                pre_re = pre_im = 0
            else:
                pre_re = term(unit["g_re"], unit["eg"] - ep)
                pre_im = term(unit["g_im"], unit["eg"] - ep)
            zre_acc = pre_re + sum(row["vinv_re"][i] * xm[i] for i in range(6))
            zim_acc = pre_im + sum(row["vinv_im"][i] * xm[i] for i in range(6))
            zre_m, zre_e = norm(zre_acc, ep)
            zim_m, zim_e = norm(zim_acc, ep)

            # scaling
            p1, e1 = unit["dre_m"] * zre_m, unit["dre_e"] + zre_e
            if unit["real"]:
                p2, e2 = unit["f_m"] * unit["g_re"], unit["f_e"] + unit["eg"]
                p3, e3 = 0, e1
                p4, e4 = 0, e1
            else:
                p2, e2 = -unit["dim_m"] * zim_m, unit["dim_e"] + zim_e
                p3, e3 = unit["dre_m"] * zim_m, unit["dre_e"] + zim_e
                p4, e4 = unit["dim_m"] * zre_m, unit["dim_e"] + zre_e
            es = max(e1, e2, e3, e4) - 14
            dzre_acc = term(p1, e1 - es) + term(p2, e2 - es)
            dzim_acc = term(p3, e3 - es) + term(p4, e4 - es)
            dzre_m, dzre_e = norm(dzre_acc, es)
            dzim_m, dzim_e = norm(dzim_acc, es)
            lanes.append(dict(ep=ep, pre_re=pre_re, pre_im=pre_im,
                              zre_acc=zre_acc, zim_acc=zim_acc,
                              zre_m=zre_m, zre_e=zre_e, zim_m=zim_m, zim_e=zim_e,
                              es=es, dzre_acc=dzre_acc, dzim_acc=dzim_acc,
                              dzre_m=dzre_m, dzre_e=dzre_e,
                              dzim_m=dzim_m, dzim_e=dzim_e))

        # rebuild
        new_states = []
        for r in range(NUM_STATES):
            row = rows[r]
            acc = self.states[r]
            for k in range(NUM_STATES):
                lane = lanes[k]
                acc += term(row["v_re"][k] * lane["dzre_m"], row["ev"] + lane["dzre_e"])
                acc += term(-row["v_im"][k] * lane["dzim_m"], row["ev"] + lane["dzim_e"])
            lanes[r]["x_acc"] = acc
            new_states.append(sat32(acc))
            if new_states[-1] != acc:
                self.saturations += 1
        self.states = new_states
        flags = saturation_flags(new_states)
        self.saturated |= flags
        self.subinterval_flags.append(flags)
        return modes, lanes, ex

    # event port
    def run_event(self, word):
        """Sub-intervals that the event runs, or None once the halt holds RUN
        clear, in which case the event is not taken and stays queued."""
        if not (self.halt_sat and self.saturated):
            self.following = None
        if self.halted:
            return None
        self.events_taken += 1
        descriptor = self.sequencer.event(word)
        if descriptor is None:
            return []
        if descriptor["first"] and self.swap_pending:
            self.tag ^= 1
            self.swap_pending = False
            self.swap_step = self.step_count
        tag = self.tag
        modes, lanes, ex = self.run_subinterval(descriptor["mode"], descriptor["dt"], tag)
        self.subinterval_count += 1
        if descriptor["last"]:
            self.samples.append([sample_of(x) for x in self.states])
            self.step_states.append(list(self.states))
            self.step_count += 1
        self.count_halt(self.subinterval_flags[-1])
        return [dict(descriptor, tag=tag, ex=ex, modes=modes, lanes=lanes,
                     states=list(self.states), saturated=self.subinterval_flags[-1])]

    def count_halt(self, flags):
        if self.following:
            self.following -= 1
        elif self.halt_sat and flags:
            group = "rows 0 to 2" if flags & 0x07 else "rows 3 to 5"
            self.following = HALT_FOLLOWING[group]

        # A swap still pending when the run stops takes effect at once.
        if self.halted and self.swap_pending:
            self.swap(immediate=True)

    def run_events(self, words):
        """Runs the events in order up to the first that the halt leaves
        queued; events_taken counts those taken."""
        trace = []
        for word in words:
            entries = self.run_event(word)
            if entries is None:
                break
            trace.extend(entries)
        return trace


def merge_half(word64, addr, data):
    if addr & 4:
        return (word64 & 0xFFFFFFFF) | data << 32
    return (word64 & ~0xFFFFFFFF) | data


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    """Values of a hex file, without its leading count."""
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.extend(int(token, 16) for token in line.split())
    count = values[0]
    if len(values) != count + 1:
        raise ValueError("%s: count %d, found %d" % (path, count, len(values) - 1))
    return values[1:]


def axi_writes(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path)]


def load_case(case_dir, tables_dir=None, solver=None):
    """Loads tables, the operating point and the initial states as the testbench does."""
    case_dir = os.path.abspath(case_dir)
    if tables_dir is None:
        tables_dir = os.path.join(os.path.dirname(case_dir), "tables")
    solver = solver or Solver()
    for addr, data in axi_writes(os.path.join(tables_dir, "axi.hex")):
        solver.axi_write(addr, data)
    for addr, data in axi_writes(os.path.join(case_dir, "axi.hex")):
        solver.axi_write(addr, data)
    solver.swap(immediate=True)
    for i, value in enumerate(read_hex(os.path.join(case_dir, "init.hex"))):
        solver.set_state(i, value)
    return solver


# ---------------------------------------------------------------------------
# Trace printout
# ---------------------------------------------------------------------------

def hex_of(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def number(value, bits):
    return "%s (%d)" % (hex_of(value, bits), value)


def print_trace(case_dir, count, halt_sat=False):
    solver = load_case(case_dir)
    solver.set_halt_sat(halt_sat)
    events = read_hex(os.path.join(case_dir, "events.hex"))
    printed = 0
    for index, word in enumerate(events):
        entries = solver.run_event(word)
        if entries is None:
            print("halted: %d of %d events taken" % (index, len(events)))
            return
        for entry in entries:
            print("sub-interval %d  event %d  step %d" % (printed, index, solver.step_count
                                                          - (1 if entry["last"] else 0)))
            print("  mode %d  dt %s  tag %d  first %d  last %d  ex %d" % (
                entry["mode"], number(entry["dt"], 17), entry["tag"],
                entry["first"], entry["last"], entry["ex"]))
            for k, unit in enumerate(entry["modes"]):
                print("  k %d  D re %s e %d  im %s e %d  F %s e %d  NA %d  PH %s" % (
                    k, number(unit["dre_m"], 16), unit["dre_e"],
                    number(unit["dim_m"], 16), unit["dim_e"],
                    number(unit["f_m"], 16), unit["f_e"],
                    unit["NA"], hex_of(unit["PH"], 32)))
            for r, lane in enumerate(entry["lanes"]):
                print("  lane %d  z re %s e %d  im %s e %d  dz re %s e %d  im %s e %d" % (
                    r, number(lane["zre_m"], 16), lane["zre_e"],
                    number(lane["zim_m"], 16), lane["zim_e"],
                    number(lane["dzre_m"], 16), lane["dzre_e"],
                    number(lane["dzim_m"], 16), lane["dzim_e"]))
            print("  states " + "  ".join(number(x, 32) for x in entry["states"]))
            print("  saturated %s" % format(entry["saturated"], "06b"))
            printed += 1
            if printed >= count:
                return


def main(argv):
    halt_sat = "--halt-sat" in argv
    argv = [arg for arg in argv if arg != "--halt-sat"]
    if len(argv) >= 2 and argv[0] == "trace":
        count = int(argv[2]) if len(argv) > 2 else 6
        print_trace(argv[1], count, halt_sat)
        return 0
    print("usage: solver_model.py trace CASE_DIR [N] [--halt-sat]")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
