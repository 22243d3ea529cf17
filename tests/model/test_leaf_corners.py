import collections
import importlib.util
import os
import tempfile

import numpy as np
import pytest

from uws import fixedpoint
from uws import leaf as lf
from uws import vectors
from uws.fixedpoint import nb, round_shift

import bitexact

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")

# path each corner case of the leaf unit set must take
EXPECTED = {
    "round_saturate_row": {"saturate_row"},
    "round_saturate_column": {"saturate_column"},
    "round_saturate_schur": {"saturate_schur"},
    "rank_one": {"cancel_schur", "product_below"},
    "imaginary_pivot": {"pivot_imaginary", "clamp"},
    "schur_product_below": {"saturate_schur", "product_below", "pivot_negative", "clamp"},
}


def saturates(values):
    flat = [int(v) for v in np.asarray(values, dtype=object).flat]
    if not any(flat):
        return False
    n = max(nb(v) for v in flat) - (lf.LEAF_WIDTH - 1)
    return any(round_shift(v, n) > lf.LEAF_MAX for v in flat)


# runs the model with its helpers wrapped, counting the paths taken
def paths(monkeypatch, mant, exp):
    seen = collections.Counter()
    op = []
    number, lmul, lfms, from_block, combine = lf.number, lf.lmul, lf.lfms, lf.from_block, lf.combine

    def counted_number(pair, ex):
        result = number(pair, ex)
        kind = op[-1] if op else "pivot"
        if kind in ("row", "column", "schur") and ex is not None and saturates(pair):
            seen[f"saturate_{kind}"] += 1
        if kind == "schur" and ex is not None and lf.is_zero(pair):
            seen["cancel_schur"] += 1
        # the pivot is read only from a live diagonal, so a zero here had only an imaginary part
        if kind == "pivot":
            if lf.is_zero(result):
                seen["pivot_imaginary"] += 1
            elif result[0] < 0:
                seen["pivot_negative"] += 1
        return result

    def within(kind, function):
        def wrapped(*args, **kwargs):
            op.append(kind)
            try:
                return function(*args, **kwargs)
            finally:
                op.pop()
        return wrapped

    def counted_lmul(x, y, neg=False):
        return within("column" if neg else "row", lmul)(x, y, neg)

    # a product whose field ends 64 or more bits below the stored term only leaves its sign
    def counted_combine(terms, g, W):
        if op and op[-1] == "schur" and all(e is not None for _, e, _ in terms):
            (_, ez, wz), (_, eq, wq) = terms
            if eq + wq - (ez + wz) <= -64:
                seen["product_below"] += 1
        return combine(terms, g, W)

    monkeypatch.setattr(lf, "number", counted_number)
    monkeypatch.setattr(lf, "lmul", counted_lmul)
    monkeypatch.setattr(lf, "lfms", within("schur", lfms))
    monkeypatch.setattr(lf, "from_block", within("load", from_block))
    monkeypatch.setattr(lf, "combine", counted_combine)
    result = lf.leaf(mant, exp)
    if result.flag:
        seen["clamp"] += 1
    return seen, result


def corner_cases():
    return {tag: (mant, exp) for tag, mant, exp in vectors.leaf_corner_cases()}


def test_every_corner_case_has_its_paths():
    assert set(corner_cases()) == set(EXPECTED)


@pytest.mark.parametrize("tag", sorted(EXPECTED))
def test_corner_case_reaches_its_path(monkeypatch, tag):
    mant, exp = corner_cases()[tag]
    seen, result = paths(monkeypatch, mant, exp)
    missing = {path for path in EXPECTED[tag] if seen[path] == 0}
    assert not missing, f"{tag} misses {sorted(missing)}, took {dict(seen)}"

    # the wrappers change nothing
    monkeypatch.undo()
    plain = lf.leaf(mant, exp)
    assert (plain.exp, plain.flag) == (result.exp, result.flag)
    assert (np.asarray(plain.mant) == np.asarray(result.mant)).all()


def test_plain_blocks_take_no_corner_path(monkeypatch):
    identity = np.zeros((4, 4, 2), dtype=np.int64)
    identity[np.arange(4), np.arange(4), 0] = 65536
    seen, _ = paths(monkeypatch, identity, 0)
    assert not seen


def test_corner_cases_are_in_the_unit_set():
    rows = [line.split() for line in open(os.path.join(CASES, "leaf_index.txt"))
            if line.strip() and not line.startswith("//")]
    words = [int(line, 16) for line in open(os.path.join(CASES, "leaf_in.hex"))
             if line.strip() and not line.startswith("//")]
    numbers = {tag: int(number) for number, tag, _ in rows}
    for tag, (mant, exp) in corner_cases().items():
        assert tag in numbers, tag
        record = words[33 * numbers[tag]:33 * numbers[tag] + 33]
        assert record == [w & 0xFFFFFFFF for w in vectors.block_words(mant, exp)], tag


# the output rounding cannot pass the top, because every element is a normalized mantissa shifted
# right by a non-negative amount, so the saturation only acts inside the ops
@pytest.mark.parametrize("shift", range(0, 40))
def test_output_rounding_never_saturates(shift):
    assert round_shift(lf.LEAF_MAX, shift) <= lf.LEAF_MAX


# directed cases of the leaf port, written by tb/leaf/leaf_directed.py

ROOT = os.path.dirname(os.path.dirname(CASES))
DIRECTED_SCRIPT = os.path.join(ROOT, "tb", "leaf", "leaf_directed.py")


def directed():
    spec = importlib.util.spec_from_file_location("leaf_directed", DIRECTED_SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_directed_files_match_the_model():
    with tempfile.TemporaryDirectory() as fresh:
        directed().write(fresh)
        for name in directed().NAMES:
            with open(os.path.join(fresh, name)) as want, open(os.path.join(CASES, name)) as got:
                assert got.read() == want.read(), f"{name} is stale, run python3 tb/leaf/leaf_directed.py"


def unlimited(monkeypatch, mant, exp):
    with monkeypatch.context() as patch:
        patch.setattr(lf, "PORT_EXP_MIN", -4096)
        patch.setattr(lf, "PORT_EXP_MAX", 4096)
        return lf.leaf(mant, exp)


# exponent of P' before the port limits it, and on the port
PORT_EXPONENTS = {
    "exponent_above_port": (529, 511),
    "exponent_one_above_port": (512, 511),
    "exponent_at_port_top": (511, 511),
    "exponent_below_port": (-561, -512),
    "exponent_one_below_port": (-513, -512),
    "exponent_at_port_bottom": (-512, -512),
    "negative_power_of_two": (-50, -50),
}


@pytest.mark.parametrize("tag", sorted(PORT_EXPONENTS))
def test_port_exponent_is_limited_and_mantissas_kept(monkeypatch, tag):
    cases = {name: (mant, exp) for name, mant, exp in directed().directed_cases()}
    assert set(cases) == set(PORT_EXPONENTS)
    mant, exp = cases[tag]
    free = unlimited(monkeypatch, mant, exp)
    port = lf.leaf(mant, exp)
    assert (free.exp, port.exp) == PORT_EXPONENTS[tag]
    assert (np.asarray(free.mant) == np.asarray(port.mant)).all()
    assert port.flag == 0
    want, ep, flag = bitexact.leaf([(int(re), int(im)) for re, im in mant.reshape(16, 2)], exp)
    assert (want, ep, flag) == ([tuple(int(v) for v in pair) for pair in np.asarray(port.mant).reshape(16, 2)],
                                port.exp, port.flag)


# a bit length taken from the two's complement differs from nb only at -2**k, so the fault
# changes P' only where a normalized value's larger part is exactly -2**k and rounding follows
def test_negative_power_of_two_shows_a_twos_complement_bit_length(monkeypatch):
    cases = {name: (mant, exp) for name, mant, exp in directed().directed_cases()}
    mant, exp = cases["negative_power_of_two"]
    right = lf.leaf(mant, exp)

    def twos_complement_length(v):
        v = int(v)
        return v.bit_length() if v >= 0 else (-v).bit_length()

    monkeypatch.setattr(fixedpoint, "nb", twos_complement_length)
    wrong = lf.leaf(mant, exp)
    monkeypatch.undo()
    differ = np.argwhere(np.asarray(right.mant) != np.asarray(wrong.mant))
    assert differ.tolist() == [[2, 3, 1]]
    assert right.exp == wrong.exp
