# ===========================================================================
# tables.py : exponential and sine-cosine table words
# ===========================================================================

import math

TABLE_SIZE = 512


def round_half_up(value):
    return math.floor(value + 0.5)


def phi1_negative(a):
    if a == 0:
        return 1.0
    return -math.expm1(-a) / a


def make_exp_table():
    words = []
    for j in range(TABLE_SIZE):
        a = j / 64
        ue = min(round_half_up(-math.expm1(-a) * 65536), 65535)
        up = min(round_half_up((1 - phi1_negative(a)) * 65536), 65535)
        words.append(ue << 16 | up)
    return words


def make_sincos_table():
    words = []
    for j in range(TABLE_SIZE):
        angle = 2 * math.pi * j / TABLE_SIZE
        sine = round_half_up(math.sin(angle) * 2**30)
        cosine = round_half_up(math.cos(angle) * 2**30)
        words.append((sine & 0xFFFFFFFF) << 32 | (cosine & 0xFFFFFFFF))
    return words
