from dataclasses import dataclass
from fractions import Fraction
import math

import numpy as np

from .fixedpoint import EZ, combine, normalize, round_shift

LEAF_WIDTH = 35
LEAF_MAX = (1 << (LEAF_WIDTH - 1)) - 1
EZL = -2048
EXP_LIMIT = 2000
PORT_EXP_MIN = -512
PORT_EXP_MAX = 511
SEED_ENTRIES = 512
SEED_WIDTH = 17
ZERO = (0, 0, EZL)


def seed_table():
    return [math.floor(Fraction(1 << 17) / (1 + Fraction(2 * i + 1, 1024)) + Fraction(1, 2))
            for i in range(SEED_ENTRIES)]


SEEDS = seed_table()


def is_zero(x):
    return x[0] == 0 and x[1] == 0


def number(pair, ex):
    if ex is None or (pair[0] == 0 and pair[1] == 0):
        return ZERO
    (a, b), er = normalize([int(pair[0]), int(pair[1])], ex, LEAF_WIDTH)
    if abs(er) >= EXP_LIMIT:
        raise OverflowError(f"leaf exponent {er} out of range")
    return (int(a), int(b), er)


def from_block(re, im, e):
    return number((int(re) << 17, int(im) << 17), e - 17)


def product(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def lmul(x, y, neg=False):
    if is_zero(x) or is_zero(y):
        return ZERO
    re, im = product(x, y)
    if neg:
        re, im = -re, -im
    acc, ex = combine([((re, im), x[2] + y[2], 71)], 0, 48)
    return number(acc, ex)


def lfms(z, x, y):
    re, im = product(x, y)
    terms = [((z[0], z[1]), None if is_zero(z) else z[2], LEAF_WIDTH),
             ((-re, -im), None if is_zero(x) or is_zero(y) else x[2] + y[2], 71)]
    acc, ex = combine(terms, 1, 48)
    return number(acc, ex)


def recip(pm, pe):
    pm, pe = int(pm), int(pe)
    if not (1 << 33) <= pm < (1 << 34):
        raise ValueError("reciprocal input must be a normalized positive mantissa")
    x0 = SEEDS[(pm >> 24) & 511]
    u1 = (pm >> 16) * x0
    e1 = (1 << 35) - u1
    x1 = x0 * (e1 >> 17)
    u2 = pm * x1
    e2 = (1 << 68) - u2
    x2 = (x1 * (e2 >> 33)) >> 34
    return number((x2, 0), -pe - 67)


@dataclass
class LeafResult:
    mant: np.ndarray
    exp: int
    flag: int


def leaf(mant, e):
    block = np.asarray(mant, dtype=np.int64).reshape(4, 4, 2)
    e = int(e)
    w = [[from_block(block[i, j, 0], block[i, j, 1], e) for j in range(4)] for i in range(4)]
    flag = 0

    for k in range(4):
        diagonal = w[k][k]
        p = ZERO if is_zero(diagonal) else number((diagonal[0], 0), diagonal[2])
        if p[0] <= 0:
            p = (1 << 33, 0, e - 33)
            flag = 1
        r = recip(p[0], p[2])

        for j in range(4):
            if j != k:
                w[k][j] = lmul(w[k][j], r)
        for i in range(4):
            for j in range(4):
                if i != k and j != k:
                    w[i][j] = lfms(w[i][j], w[i][k], w[k][j])
        for i in range(4):
            if i != k:
                w[i][k] = lmul(w[i][k], r, neg=True)
        w[k][k] = r

    # common exponent for the pivot register
    live = [x[2] for row in w for x in row if not is_zero(x)]
    out = np.zeros((4, 4, 2), dtype=np.int64)
    if not live:
        return LeafResult(out, EZ, flag)
    ep = max(live)
    for i in range(4):
        for j in range(4):
            a, b, ex = w[i][j]
            if not is_zero(w[i][j]):
                out[i, j, 0] = min(round_shift(a, ep - ex), LEAF_MAX)
                out[i, j, 1] = min(round_shift(b, ep - ex), LEAF_MAX)

    # The port carries 10 bits of exponent. One outside them is limited there while the
    # mantissas keep the full exponent, as the RTL does, so such a P' is off by a power of two.
    return LeafResult(out, min(max(ep, PORT_EXP_MIN), PORT_EXP_MAX), flag)
