# =============================================================================
# test_rs.py   RS(255,239) encoder and decoders
# =============================================================================
import random

import pytest

from bpe_model import rs


def _rand_bytes(rnd, n):
    return bytes(rnd.randrange(256) for _ in range(n))


def _corrupt(rnd, word, n_err):
    w = bytearray(word)
    for j in rnd.sample(range(rs.N), n_err):
        w[j] ^= rnd.randrange(1, 256)
    return bytes(w)


def test_generator_roots():
    g = rs.generator()
    assert len(g) == 17 and g[16] == 1
    for i in range(16):
        assert rs.poly_eval(g, rs.alpha_pow(i)) == 0
    assert rs.poly_eval(g, rs.alpha_pow(16)) != 0


def test_encode_is_systematic_codeword():
    rnd = random.Random(10)
    for _ in range(20):
        m = _rand_bytes(rnd, rs.K)
        c = rs.encode(m)
        assert len(c) == rs.N and c[:rs.K] == m
        assert rs.syndromes(c) == [0] * 16
        # the codeword polynomial (word[0] = x^254) is divisible by g(x)
        cp = list(reversed(c))
        for i in range(16):
            assert rs.poly_eval(cp, rs.alpha_pow(i)) == 0


def test_encode_linear():
    rnd = random.Random(11)
    a, b = _rand_bytes(rnd, rs.K), _rand_bytes(rnd, rs.K)
    ab = bytes(x ^ y for x, y in zip(a, b))
    assert rs.encode(ab) == bytes(x ^ y for x, y in zip(rs.encode(a), rs.encode(b)))


@pytest.mark.parametrize("n_err", range(0, 9))
@pytest.mark.parametrize("use_ribm", [False, True])
def test_correct_up_to_8(n_err, use_ribm):
    rnd = random.Random(100 + n_err)
    for _ in range(15):
        c = rs.encode(_rand_bytes(rnd, rs.K))
        w = _corrupt(rnd, c, n_err)
        out, n, failed = rs.decode(w, use_ribm=use_ribm)
        assert (out, n, failed) == (c, n_err, False)


def test_burst_and_edge_positions():
    rnd = random.Random(12)
    c = rs.encode(_rand_bytes(rnd, rs.K))
    for positions in ([0], [254], list(range(8)), list(range(247, 255)), list(range(235, 243))):
        w = bytearray(c)
        for j in positions:
            w[j] ^= 0xFF
        for use_ribm in (False, True):
            assert rs.decode(bytes(w), use_ribm) == (c, len(positions), False)


def test_nine_errors_flagged_or_miscorrected():
    # With 9 errors (more than t = 8) the word can land within distance 8 of
    # another codeword, which the decoder then returns without a flag. The
    # sent codeword must not come back, and most 9-error patterns must be
    # flagged.
    rnd = random.Random(13)
    trials, flagged = 100, 0
    for _ in range(trials):
        c = rs.encode(_rand_bytes(rnd, rs.K))
        w = _corrupt(rnd, c, 9)
        res = rs.decode(w)
        assert res == rs.decode(w, use_ribm=True)
        out, n, failed = res
        if failed:
            flagged += 1
            assert out == w
        else:
            assert out != c and rs.syndromes(out) == [0] * 16
    assert flagged >= 0.9 * trials


def test_ribm_agrees_with_bm_random():
    rnd = random.Random(14)
    for _ in range(60):
        c = rs.encode(_rand_bytes(rnd, rs.K))
        w = _corrupt(rnd, c, rnd.randrange(0, 13))
        s = rs.syndromes(w)
        if any(s):
            lam_bm = rs.berlekamp_massey(s)
            lam_ri, _ = rs.ribm(s)
            scale = lam_ri[0]
            norm = rs._trim([rs.div(x, scale) for x in lam_ri])
            assert norm == lam_bm
        res = rs.decode(w)
        assert res == rs.decode(w, use_ribm=True)
        if not res[2]:
            assert rs.syndromes(res[0]) == [0] * 16


# (seed, number of errors). Up to 8 errors the sent codeword must come back,
# and beyond that decode must not return it.
FIXED_CASES = [(1, 0), (2, 1), (3, 2), (4, 4), (5, 7), (6, 8), (7, 8), (8, 9), (9, 12), (10, 16)]


@pytest.mark.parametrize("seed,n_err", FIXED_CASES)
def test_fixed_cases(seed, n_err):
    rnd = random.Random(seed)
    c = rs.encode(_rand_bytes(rnd, rs.K))
    w = _corrupt(rnd, c, n_err)
    out, n, failed = rs.decode(w)
    assert (out, n, failed) == rs.decode(w, use_ribm=True)
    if n_err <= 8:
        assert (out, n, failed) == (c, n_err, False)
    else:
        assert out != c
        assert failed or rs.syndromes(out) == [0] * 16
