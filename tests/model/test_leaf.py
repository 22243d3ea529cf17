from fractions import Fraction

import numpy as np
import pytest

from uws import leaf as lf

import bitexact


# a real reciprocal as (mantissa, exponent)
def leaf_number(result):
    a, b, e = (int(v) for v in result)
    assert b == 0
    return a, e


def recip_error(pm, pe):
    rm, re = leaf_number(lf.recip(pm, pe))
    assert 2**33 <= rm < 2**34
    product = Fraction(rm * pm) * Fraction(2) ** (re + pe)
    return abs(product - 1)


def seed_edges():
    # the seed index is bits 32:24 of the mantissa
    edges = set()
    for i in range(512):
        base = (1 << 33) + (i << 24)
        edges.update({base, base + 1, base + (1 << 23), base + (1 << 24) - 1})
    edges.add((1 << 34) - 1)
    return sorted(edges)


def test_seed_table():
    assert len(lf.SEEDS) == 512
    assert lf.SEEDS[0] == 130944
    assert lf.SEEDS[511] == 65568
    assert lf.SEEDS == bitexact.SEEDS
    assert max(lf.SEEDS) < 2**17


def test_recip_accuracy_at_every_seed_edge():
    worst = max(recip_error(pm, -33) for pm in seed_edges())
    assert worst < Fraction(1, 2**31), float(worst)


def test_recip_accuracy_random(rng):
    for pm in rng.integers(2**33, 2**34, size=3000):
        assert recip_error(int(pm), 5) < Fraction(1, 2**31), int(pm)


@pytest.mark.parametrize("pe", [-1999 + 34, -200, -33, 0, 17, 200, 1999 - 68])
def test_recip_exponent(pe):
    rm, re = leaf_number(lf.recip(3 << 32, pe))
    got = Fraction(rm) * Fraction(2) ** re
    want = Fraction(2, 3) * Fraction(2) ** (-33 - pe)
    assert abs(got / want - 1) < Fraction(1, 2**31)


def test_recip_matches_written_steps(rng):
    for pm in list(rng.integers(2**33, 2**34, size=500)) + seed_edges()[:64]:
        got = leaf_number(lf.recip(int(pm), -40))
        want = bitexact.recip(int(pm), -40)
        assert got == (want[0], want[2]), int(pm)


def test_recip_of_one_is_one():
    rm, re = leaf_number(lf.recip(1 << 33, -33))
    assert Fraction(rm) * Fraction(2) ** re == pytest.approx(1, rel=2**-31)


# 4x4 leaf

def random_hpd_block(rng, condition=10.0, bits=17):
    z = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    q, _ = np.linalg.qr(z)
    eig = np.geomspace(1.0, 1.0 / condition, 4)
    a = (q * eig) @ q.conj().T
    scale = (2**(bits - 1)) / np.abs(np.concatenate([a.real.ravel(), a.imag.ravel()])).max()
    m = np.zeros((4, 4, 2), dtype=np.int64)
    m[..., 0] = np.round(a.real * scale)
    m[..., 1] = np.round(a.imag * scale)
    # keep the block exactly Hermitian
    for i in range(4):
        m[i, i, 1] = 0
        for j in range(i):
            m[i, j, 0] = m[j, i, 0]
            m[i, j, 1] = -m[j, i, 1]
    return m


def block_matrix(m, e):
    return (m[..., 0] + 1j * m[..., 1]) * 2.0**e


def leaf_matrix(result):
    mant = np.asarray(result.mant).astype(np.float64)
    return (mant[..., 0] + 1j * mant[..., 1]) * 2.0**int(result.exp)


def as_pairs(m):
    return [(int(re), int(im)) for re, im in np.asarray(m).reshape(16, 2)]


@pytest.mark.parametrize("condition", [1.0, 10.0, 1e3, 1e5])
def test_leaf_inverse_of_hpd_blocks(rng, condition):
    for _ in range(20):
        m = random_hpd_block(rng, condition)
        e = int(rng.integers(-60, 60))
        result = lf.leaf(m, e)
        assert result.flag == 0
        mant = np.asarray(result.mant)
        assert mant.shape == (4, 4, 2)
        assert mant.max() <= 2**34 - 1 and mant.min() >= -2**34
        a = block_matrix(m, e)
        inverse = leaf_matrix(result)
        exact = np.linalg.inv(a)
        error = np.linalg.norm(inverse - exact, 2) / np.linalg.norm(exact, 2)
        # 35-bit leaf numbers lose about the condition number times 2**-33
        assert error < max(condition, 1.0) * 2**-28, error


def test_leaf_matches_written_steps(rng):
    for condition in (1.0, 100.0, 1e4):
        for _ in range(10):
            m = random_hpd_block(rng, condition)
            e = int(rng.integers(-100, 100))
            result = lf.leaf(m, e)
            want, ep, flag = bitexact.leaf(as_pairs(m), e)
            assert (as_pairs(result.mant), int(result.exp), int(result.flag)) == (want, ep, flag)


def test_leaf_general_blocks_match_written_steps(rng):
    # not Hermitian, pivots positive: every element of the loop is exercised with mixed signs
    for _ in range(30):
        m = rng.integers(-2**17, 2**17, size=(4, 4, 2), dtype=np.int64)
        for k in range(4):
            m[k, k, 0] = int(rng.integers(2**16, 2**17))
        result = lf.leaf(m, 3)
        want, ep, flag = bitexact.leaf(as_pairs(m), 3)
        assert (as_pairs(result.mant), int(result.exp), int(result.flag)) == (want, ep, flag)


def test_leaf_identity():
    m = np.zeros((4, 4, 2), dtype=np.int64)
    for k in range(4):
        m[k, k, 0] = 1 << 16
    result = lf.leaf(m, -16)
    assert result.flag == 0
    inverse = leaf_matrix(result)
    assert np.allclose(inverse, np.eye(4), rtol=0, atol=2**-32)
    assert not np.asarray(result.mant)[~np.eye(4, dtype=bool)].any()


def test_leaf_zero_block_clamps_and_flags():
    result = lf.leaf(np.zeros((4, 4, 2), dtype=np.int64), 10)
    assert result.flag == 1
    # every pivot becomes 2**10, so the inverse is 2**-10 times the identity
    assert np.allclose(leaf_matrix(result), np.eye(4) * 2.0**-10, rtol=2**-30, atol=0)


def test_leaf_negative_pivot_clamps_and_flags():
    m = np.zeros((4, 4, 2), dtype=np.int64)
    for k in range(4):
        m[k, k, 0] = 1 << 16
    m[2, 2, 0] = -(1 << 16)
    result = lf.leaf(m, 0)
    assert result.flag == 1
    want, ep, flag = bitexact.leaf(as_pairs(m), 0)
    assert (as_pairs(result.mant), int(result.exp), int(result.flag)) == (want, ep, flag)
    # the clamped pivot is 2**eP = 1, the others 2**16
    diagonal = np.diag(leaf_matrix(result)).real
    assert diagonal == pytest.approx([2**-16, 2**-16, 1.0, 2**-16], rel=2**-30)


def test_leaf_pivot_with_only_imaginary_part_clamps():
    m = np.zeros((4, 4, 2), dtype=np.int64)
    for k in range(4):
        m[k, k, 0] = 1 << 16
    m[1, 1] = (0, 1 << 16)
    assert lf.leaf(m, 0).flag == 1


def test_leaf_singular_block_flags(rng):
    # row and column 2 are zero, so the third pivot stays exactly zero through elimination
    m = rng.integers(-2**15, 2**15, size=(4, 4, 2), dtype=np.int64)
    for k in range(4):
        m[k, k] = (1 << 16, 0)
    m[2, :] = 0
    m[:, 2] = 0
    result = lf.leaf(m, 0)
    assert result.flag == 1
    want, ep, flag = bitexact.leaf(as_pairs(m), 0)
    assert (as_pairs(result.mant), int(result.exp), int(result.flag)) == (want, ep, flag)


def test_leaf_rank_one_blocks_match_written_steps(rng):
    # exact cancellation leaves only rounding residue, which exposes every floor and guard bit
    for _ in range(20):
        v = rng.integers(-2**8, 2**8, size=(4, 2))
        vc = v[:, 0] + 1j * v[:, 1]
        outer = np.outer(vc, vc.conj())
        m = np.zeros((4, 4, 2), dtype=np.int64)
        m[..., 0] = np.rint(outer.real).astype(np.int64)
        m[..., 1] = np.rint(outer.imag).astype(np.int64)
        m[np.arange(4), np.arange(4), 0] += rng.integers(0, 3, size=4)
        result = lf.leaf(m, 0)
        want, ep, flag = bitexact.leaf(as_pairs(m), 0)
        assert (as_pairs(result.mant), int(result.exp), int(result.flag)) == (want, ep, flag)
