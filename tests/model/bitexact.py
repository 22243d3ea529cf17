# a second reading of the specification's arithmetic in plain ints and lists, sharing no code
# with the model, so that the two agree only where both follow the written rules
import math
import zlib
from fractions import Fraction

EZ = -128


def nb(v):
    return v.bit_length() if v >= 0 else (~v).bit_length()


def round_shift(v, n):
    if n <= 0:
        return v << -n
    return (v + (1 << (n - 1))) >> n


def shift_floor(v, n):
    return v << n if n >= 0 else v >> -n


def normalize(values, ex, width):
    if all(re == 0 and im == 0 for re, im in values):
        return [(0, 0)] * len(values), EZ
    n = max(max(nb(re), nb(im)) for re, im in values) - (width - 1)
    top = (1 << (width - 1)) - 1
    out = [(min(round_shift(re, n), top), min(round_shift(im, n), top)) for re, im in values]
    return out, ex + n


def combine_exponent(terms, g, width):
    live = [t for t in terms if t is not None]
    if not live:
        return None
    return max(e + w for _, e, w in live) + g - width


def combine(terms, g, width):
    # a term is (list of complex values, exponent, width); dropped terms are left out by the caller
    ex = combine_exponent(terms, g, width)
    if ex is None:
        return None, None
    live = [t for t in terms if t is not None]
    size = len(live[0][0])
    acc = [(0, 0)] * size
    for values, e, _ in live:
        acc = [(ar + shift_floor(vr, e - ex), ai + shift_floor(vi, e - ex))
               for (ar, ai), (vr, vi) in zip(acc, values)]
    return acc, ex


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj(x):
    return (x[0], -x[1])


def neg(x):
    return (-x[0], -x[1])


# covariance

STORE = 24
OPERAND = 18
ROW_PANEL = 20
COPY = 20


def covariance(pilots, reg):
    size = len(pilots[0])
    cov = [[(0, 0)] * size for _ in range(size)]
    for i in range(size):
        for j in range(i, size):
            re = im = 0
            for row in pilots:
                yi, yj = row[i], row[j]
                re += yi[0] * yj[0] + yi[1] * yj[1]
                im += yi[1] * yj[0] - yi[0] * yj[1]
            if i == j:
                re += reg
            cov[i][j] = (re, im)
            cov[j][i] = (re, -im)
    return cov


def block_of(matrix, bi, bj):
    return [matrix[4 * bi + r][4 * bj + c] for r in range(4) for c in range(4)]


def conj_transpose(block):
    # a conjugated -2**23 has no 24-bit code and saturates
    top = (1 << (STORE - 1)) - 1
    return [(re, min(-im, top)) for re, im in (block[4 * c + r] for r in range(4) for c in range(4))]


def to_blocks(cov):
    blocks = [[None] * 8 for _ in range(8)]
    for bi in range(8):
        for bj in range(bi, 8):
            mant, e = normalize(block_of(cov, bi, bj), 0, STORE)
            blocks[bi][bj] = (mant, e)
            if bj != bi:
                blocks[bj][bi] = (conj_transpose(mant), e)
    return blocks


# engine

def store_block(acc, ex, width, flags):
    # normalize to width bits, hold left-aligned in the store, then clamp the stored exponent
    if acc is None:
        return [(0, 0)] * 16, EZ, flags
    # zero-ness comes from the data, because a live exponent can itself be -128
    if all(re == 0 and im == 0 for re, im in acc):
        return [(0, 0)] * 16, EZ, flags
    mant, e = normalize(acc, ex, width)
    shift = STORE - width
    mant = [(re << shift, im << shift) for re, im in mant]
    e -= shift
    if e > 127:
        return mant, 127, flags | 2
    if e < -127:
        return [(0, 0)] * 16, EZ, flags
    return mant, e, flags


def narrow(mant, e, width):
    if e == EZ:
        return [(0, 0)] * len(mant), EZ
    top = (1 << (width - 1)) - 1
    drop = STORE - width
    return [(min(round_shift(re, drop), top), min(round_shift(im, drop), top)) for re, im in mant], e + drop


def block_product(x, y):
    out = []
    for r in range(4):
        for c in range(4):
            re = im = 0
            for k in range(4):
                pr, pi = cmul(x[4 * r + k], y[4 * k + c])
                re += pr
                im += pi
            out.append((re, im))
    return out


def split_pivot(mant35):
    hi = [(re >> 17, im >> 17) for re, im in mant35]
    lo = [(re & 0x1FFFF, im & 0x1FFFF) for re, im in mant35]
    return hi, lo


def row_panel(pivot, ep, stored, es, flags):
    y, ey = narrow(stored, es, OPERAND)
    if ey == EZ:
        return [(0, 0)] * 16, EZ, flags
    hi, lo = split_pivot(pivot)
    acc, ex = combine([(block_product(hi, y), ep + ey + 17, 39),
                       (block_product(lo, y), ep + ey, 39)], 1, 48)
    return store_block(acc, ex, ROW_PANEL, flags)


def column_panel(stored, es, pivot, ep, flags):
    x, ex_ = narrow(stored, es, OPERAND)
    if ex_ == EZ:
        return [(0, 0)] * 16, EZ, flags
    hi, lo = split_pivot(pivot)
    s_hi = [neg(v) for v in block_product(x, hi)]
    s_lo = [neg(v) for v in block_product(x, lo)]
    acc, ex = combine([(s_hi, ex_ + ep + 17, 39), (s_lo, ex_ + ep, 39)], 1, 48)
    return store_block(acc, ex, STORE, flags)


def schur(d, ed, column, ec, row, er, flags):
    x, ex_ = narrow(column, ec, OPERAND)
    drop = STORE - ROW_PANEL
    assert all(re % (1 << drop) == 0 and im % (1 << drop) == 0 for re, im in row)
    y = [(re >> drop, im >> drop) for re, im in row]
    ey = EZ if er == EZ else er + drop
    terms = []
    if ex_ != EZ and ey != EZ:
        terms.append(([neg(v) for v in block_product(x, y)], ex_ + ey, OPERAND + ROW_PANEL + 2))
    if ed != EZ:
        terms.append((d, ed, STORE))
    acc, ex = combine(terms, 1, 48)
    return store_block(acc, ex, STORE, flags)


def invert(blocks):
    # each level is recorded as (pivot operand, its exponent, P', ep, clamp flag)
    a = [[(list(m), e) for m, e in row] for row in blocks]
    flags = 0
    levels = []
    for k in range(8):
        operand, eo = narrow(*a[k][k], OPERAND)
        pivot, ep, clamp = leaf(operand, eo)
        levels.append((operand, eo, pivot, ep, clamp))
        if clamp:
            flags |= 1
        column = [a[i][k] for i in range(8)]
        for j in range(8):
            if j != k:
                m, e, flags = row_panel(pivot, ep, a[k][j][0], a[k][j][1], flags)
                a[k][j] = (m, e)
        for i in range(8):
            if i == k:
                continue
            for j in range(8):
                if j == k:
                    continue
                m, e, flags = schur(a[i][j][0], a[i][j][1], column[i][0], column[i][1],
                                    a[k][j][0], a[k][j][1], flags)
                a[i][j] = (m, e)
        for i in range(8):
            if i != k:
                m, e, flags = column_panel(column[i][0], column[i][1], pivot, ep, flags)
                a[i][k] = (m, e)
        m, e, flags = store_block(pivot, ep, STORE, flags)
        a[k][k] = (m, e)
    return a, flags, levels


# leaf

def seed(i):
    value = Fraction(1 << 17) / (1 + Fraction(2 * i + 1, 1024))
    return math.floor(value + Fraction(1, 2))


SEEDS = [seed(i) for i in range(512)]


def leaf_norm(re, im, e):
    if re == 0 and im == 0:
        return None
    (value,), er = normalize([(re, im)], e, 35)
    return (value[0], value[1], er)


def recip(pm, pe):
    x0 = SEEDS[(pm >> 24) & 511]
    u1 = (pm >> 16) * x0
    e1 = (1 << 35) - u1
    x1 = x0 * (e1 >> 17)
    u2 = pm * x1
    e2 = (1 << 68) - u2
    x2 = (x1 * (e2 >> 33)) >> 34
    return leaf_norm(x2, 0, -pe - 67)


def lmul(x, y, negate=False):
    if x is None or y is None:
        return None
    p = cmul((x[0], x[1]), (y[0], y[1]))
    if negate:
        p = neg(p)
    acc, ex = combine([([p], x[2] + y[2], 71)], 0, 48)
    return leaf_norm(acc[0][0], acc[0][1], ex)


def lfms(z, x, y):
    terms = []
    if z is not None:
        terms.append(([(z[0], z[1])], z[2], 35))
    if x is not None and y is not None:
        terms.append(([neg(cmul((x[0], x[1]), (y[0], y[1])))], x[2] + y[2], 71))
    acc, ex = combine(terms, 1, 48)
    if acc is None:
        return None
    return leaf_norm(acc[0][0], acc[0][1], ex)


def leaf(mant, e):
    w = [[None] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            re, im = mant[4 * i + j]
            w[i][j] = leaf_norm(re << 17, im << 17, e - 17)
    flag = 0
    for k in range(4):
        p = None if w[k][k] is None else leaf_norm(w[k][k][0], 0, w[k][k][2])
        if p is None or p[0] <= 0:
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
                w[i][k] = lmul(w[i][k], r, negate=True)
        w[k][k] = r
    live = [w[i][j][2] for i in range(4) for j in range(4) if w[i][j] is not None]
    if not live:
        return [(0, 0)] * 16, EZ, flag
    ep = max(live)
    top = (1 << 34) - 1
    out = []
    for i in range(4):
        for j in range(4):
            if w[i][j] is None:
                out.append((0, 0))
            else:
                a, b, ee = w[i][j]
                out.append((min(round_shift(a, ep - ee), top), min(round_shift(b, ep - ee), top)))
    # the port's 10-bit exponent is limited, the mantissas are not changed
    return out, min(max(ep, -512), 511), flag


# weight product and quantizer

def inverse_copy(inverse):
    top = (1 << (COPY - 1)) - 1
    drop = STORE - COPY
    return [[([(min(round_shift(re, drop), top), min(round_shift(im, drop), top)) for re, im in m], e)
             for m, e in row] for row in inverse]


def weight_product(inverse, estimates):
    return copy_product(inverse_copy(inverse), estimates)


def copy_product(copy, estimates):
    drop = STORE - COPY
    layers = len(estimates)
    wm = [[None] * layers for _ in range(32)]
    f = [None] * 8
    for bi in range(8):
        values = []
        exponent = None
        for r in range(4):
            for l in range(layers):
                terms = []
                for bj in range(8):
                    mant, e = copy[bi][bj]
                    if e == EZ:
                        continue
                    t = (0, 0)
                    for c in range(4):
                        pr, pi = cmul(mant[4 * r + c], estimates[l][4 * bj + c])
                        t = (t[0] + pr, t[1] + pi)
                    terms.append(([t], e + drop, COPY + 16 + 3))
                acc, ex = combine(terms, 3, 48)
                values.append(acc[0] if acc is not None else (0, 0))
                exponent = ex if ex is not None else exponent
        if exponent is None:
            exponent = 0
        mant, fb = normalize(values, exponent, 24)
        f[bi] = fb
        for r in range(4):
            for l in range(layers):
                wm[4 * bi + r][l] = mant[r * layers + l]
    flags = 0
    q = [[(0, 0)] * layers for _ in range(32)]
    el = [EZ] * layers
    for l in range(layers):
        live = [f[i // 4] + max(nb(wm[i][l][0]), nb(wm[i][l][1]))
                for i in range(32) if wm[i][l] != (0, 0)]
        if not live:
            continue
        e = max(live) - 15
        if e > 127 or e < -127:
            flags |= 2
            e = max(-127, min(127, e))
        el[l] = e
        for i in range(32):
            re, im = wm[i][l]
            shift = e - f[i // 4]
            q[i][l] = (max(-32768, min(32767, round_shift(re, shift))),
                       max(-32768, min(32767, round_shift(im, shift))))
    return q, el, flags


# framing

IDLE = 0xB4C71E3A
START = 0xD5E61A2B


def word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def crc32_words(words):
    return zlib.crc32(b"".join(w.to_bytes(4, "little") for w in words)) & 0xFFFFFFFF


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def rx_frame(carrier_code, seq, pilots, estimates):
    body = [(0x01 << 24) | (carrier_code << 16), seq & 0xFFFFFFFF, 768]
    body += [word(*pilots[p][a]) for p in range(16) for a in range(32)]
    body += [word(*estimates[l][a]) for l in range(8) for a in range(32)]
    return [START] + body + [crc32_words(body)]


def exponent_words(el):
    h2 = h3 = 0
    for n in range(4):
        h2 |= (el[n] & 0xFF) << (8 * n)
        h3 |= (el[n + 4] & 0xFF) << (8 * n)
    return h2, h3


def weight_frame(carrier_code, seq, flags, el, q, reg):
    h2, h3 = exponent_words(el)
    body = [(0x02 << 24) | (carrier_code << 16) | (flags & 0xFFFF), seq & 0xFFFFFFFF, h2, h3,
            reg & 0xFFFFFFFF]
    body += [word(*q[i][l]) for l in range(8) for i in range(32)]
    return [START] + body + [crc32_words(body)]


def capture_record(carrier_code, seq, flags, cov, el, q):
    upper = [cov[i][j] for i in range(32) for j in range(i, 32)]
    mant, ec = normalize(upper, 0, 16)
    h2, h3 = exponent_words(el)
    words = [(0xCA << 24) | (carrier_code << 16) | (flags & 0xFFFF), seq & 0xFFFFFFFF,
             ec & 0xFF, h2, h3]
    words += [word(re, im) for re, im in mant]
    words += [word(*q[i][l]) for l in range(8) for i in range(32)]
    return words

