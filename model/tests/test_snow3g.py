# =============================================================================
# test_snow3g.py   SNOW 3G keystream against the conformance data
# =============================================================================
import pytest

from bpe_model import aes, snow3g

# "Specification of the 3GPP Confidentiality and Integrity Algorithms UEA2 &
# UIA2, Document 4: Design Conformance Test Data", SNOW 3G test set 1.
# The four key words and four IV words are passed in the order listed there
# as [k0, k1, k2, k3] and [IV0, IV1, IV2, IV3].
TS1_KEY = [0x2BD6459F, 0x82C5B300, 0x952C4910, 0x4881FF48]
TS1_IV = [0xEA024714, 0xAD5C4D84, 0xDF1F9B25, 0x1C0BF45F]
TS1_Z1, TS1_Z2 = 0xABEE9704, 0x7AC31373


def test_test_set_1_z1_z2():
    assert snow3g.keystream(TS1_KEY, TS1_IV, 2) == [TS1_Z1, TS1_Z2]


@pytest.mark.xfail(reason="published value not available offline", run=False)
def test_test_set_1_z2500():
    # Document 4 also lists z2500 for each test set. The value for test set 1
    # could not be confirmed, so it is not typed in.
    raise NotImplementedError


def test_keystream_prefix_consistent():
    long = snow3g.keystream(TS1_KEY, TS1_IV, 50)
    assert long[:2] == [TS1_Z1, TS1_Z2]
    assert snow3g.keystream(TS1_KEY, TS1_IV, 10) == long[:10]


def test_tables():
    assert snow3g.SR == aes.SBOX
    assert sorted(snow3g.SQ) == list(range(256))
    assert snow3g.SQ[0] == 0x25            # g49(0) = 0
    for t in (snow3g.MUL_ALPHA, snow3g.DIV_ALPHA):
        assert t[0] == 0
        for a in range(256):                # tables are GF(2)-linear in c
            for b in (1, 2, 4, 8, 16, 32, 64, 128):
                assert t[a ^ b] == t[a] ^ t[b]
        assert len(set(t)) == 256


def test_mulx_examples_from_definition():
    # MULx(V, c) shifts left and XORs c if the top bit of V was set
    assert snow3g.mulx(0x01, 0x1B) == 0x02
    assert snow3g.mulx(0x80, 0x1B) == 0x1B
    assert snow3g.mulxpow(0x01, 8, 0x1B) == 0x1B
    # with c = 0x1B, MULx is the AES xtime
    assert all(snow3g.mulx(v, 0x1B) == aes.xtime(v) for v in range(256))


def test_s1_is_aes_column_with_bytes_reversed():
    # S1 (coefficient rows (2,1,1,3), ...) is AES SubBytes and MixColumns on
    # one column, with the byte order reversed on input and output
    for w in (0, 0x01234567, 0xDEADBEEF, 0xFFFFFFFF, 0x80402010):
        col = aes.mix_columns(aes.sub_bytes(w.to_bytes(4, "little") + bytes(12)))[:4]
        assert snow3g.S1(w) == int.from_bytes(col, "little")
