# =============================================================================
# test_gf.py   GF(2^8) multiply, inverse and log tables
# =============================================================================
import random

import pytest

from bpe_model import gf


@pytest.mark.parametrize("poly", [0x11B, 0x11D])
def test_mul_hw_matches_shift_and_reduce(poly):
    consts = gf.reduction_constants(poly)
    assert consts[0] == poly & 0xFF
    for a in range(256):
        for b in range(256):
            assert gf.mul_hw(a, b, consts) == gf.mul(a, b, poly)


@pytest.mark.parametrize("poly", [0x11B, 0x11D, 0x169, 0x18B])
def test_inverse(poly):
    assert gf.inverse(0, poly) == 0
    for a in range(1, 256):
        assert gf.mul(a, gf.inverse(a, poly), poly) == 1


def test_exp_log_tables():
    exp, log = gf.exp_log_tables(0x11D)          # alpha = 0x02 is primitive
    assert sorted(exp[:255]) == list(range(1, 256))
    rnd = random.Random(3)
    for _ in range(2000):
        a, b = rnd.randrange(1, 256), rnd.randrange(1, 256)
        assert exp[log[a] + log[b]] == gf.mul(a, b, 0x11D)
    exp, log = gf.exp_log_tables(0x11B, alpha=0x03)  # AES field: 0x03 generates
    assert sorted(exp[:255]) == list(range(1, 256))
    with pytest.raises(ValueError):
        gf.exp_log_tables(0x11B, alpha=0x02)     # 0x02 has order 51 in the AES field


def test_commutative_distributive():
    rnd = random.Random(4)
    for _ in range(500):
        a, b, c = (rnd.randrange(256) for _ in range(3))
        assert gf.mul(a, b, 0x11B) == gf.mul(b, a, 0x11B)
        assert gf.mul(a, b ^ c, 0x11D) == gf.mul(a, b, 0x11D) ^ gf.mul(a, c, 0x11D)
