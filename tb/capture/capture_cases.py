"""Stimulus and expected records for the capture testbench."""
import numpy as np

from uws.capture import RECORD_WORDS, cov_matrix, record
from uws.fixedpoint import nb
from uws.framing import ANTENNAS, LAYERS, carrier_code, pack_exponents, sample_word

UPPER = np.triu_indices(ANTENNAS)
CARRIERS = "AB"


def upper_values(rng, bits):
    count = len(UPPER[0])
    upper = np.zeros((count, 2), dtype=np.int64)
    if bits == 0:
        return upper
    half = 1 << (bits - 1)
    for k, (i, j) in enumerate(zip(*UPPER)):
        if i == j:
            upper[k, 0] = int(rng.integers(0, 1 << bits))
        else:
            upper[k, 0] = int(rng.integers(-half + 1, half + 1))
            upper[k, 1] = int(rng.integers(-half + 1, half + 1))
    return upper


def block_stream(matrix):
    """Entries in the order of the block normalizer: upper blocks row by row, a diagonal block
    with its four diagonal elements first, re and im on two cycles."""
    stream = []
    for row in range(8):
        for col in range(row, 8):
            if row == col:
                entries = [(r, r, 0) for r in range(4)]
                entries += [(r, c, p) for r in range(4) for c in range(r + 1, 4) for p in (0, 1)]
            else:
                entries = [(r, c, p) for r in range(4) for c in range(4) for p in (0, 1)]
            length = max(nb(matrix[4 * row + r, 4 * col + c, p]) for r, c, p in entries)
            for r, c, p in entries:
                value = int(matrix[4 * row + r, 4 * col + c, p])
                stream.append((value, row, col, 4 * r + c, p, length))
    return stream


def cov_line(value, row, col, elem, part, length):
    word = (value & ((1 << 37) - 1)) << 17 | row << 14 | col << 11 | elem << 7 | part << 6 | length
    return f"{word:014x}"


def make_groups(seed, groups, bits=None):
    rng = np.random.default_rng(seed)
    result = []
    for c, carrier in enumerate(CARRIERS):
        for g in range(groups):
            width = bits[g % len(bits)] if bits else int(rng.choice([0, 1, 8, 15, 16, 17, 24, 30, 36]))
            upper = upper_values(rng, width)
            matrix = cov_matrix(upper)
            seq = int(rng.integers(0, 1 << 32))
            flags = int(rng.integers(0, 16))
            el = rng.integers(-128, 128, size=LAYERS)
            q = rng.integers(-32768, 32768, size=(ANTENNAS, LAYERS, 2))
            expected = record(carrier, seq, flags, matrix, el, q)
            low, high = pack_exponents(el)
            frame = [(0x02 << 24) | (carrier_code(carrier) << 16) | flags, seq, low, high,
                     int(rng.integers(0, 1 << 32))]
            frame += [sample_word(re, im) for re, im in q.transpose(1, 0, 2).reshape(-1, 2)]
            frame.append(0)
            result.append(dict(chain=c, carrier=carrier, seq=seq, stream=block_stream(matrix),
                               frame=frame, expected=expected))
    return result


def write_files(groups, folder):
    with open(folder / "cov.hex", "w") as out:
        for group in groups:
            for entry in group["stream"]:
                out.write(cov_line(*entry) + "\n")
    with open(folder / "frame.hex", "w") as out:
        for group in groups:
            for word in group["frame"]:
                out.write(f"{word & 0xFFFFFFFF:08x}\n")
    assert all(len(g["stream"]) == 1024 for g in groups)
    assert all(len(g["frame"]) == 262 for g in groups)
    assert all(len(g["expected"]) == RECORD_WORDS for g in groups)
