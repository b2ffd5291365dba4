# =============================================================================
# test_zuc.py   ZUC keystream and S-box structure
# =============================================================================
import pytest

from bpe_model import gf, zuc

H = bytes.fromhex

# "Specification of the 3GPP Confidentiality and Integrity Algorithms
# 128-EEA3 & 128-EIA3, Document 2: ZUC Specification" (version 1.6),
# section "Test vectors" (keystream test sets 1-3), first two keystream words.
VECTORS = [
    (bytes(16), bytes(16), [0x27BEDE74, 0x018082DA]),
    (b"\xff" * 16, b"\xff" * 16, [0x0657CFA0, 0x7096398B]),
    (H("3d4c4be96a82fdaeb58f641db17b455b"), H("84319aa8de6915ca1f6bda6bfbd8c766"),
     [0x14F1C272, 0x3279C419]),
]


@pytest.mark.parametrize("key,iv,z", VECTORS)
def test_spec_vectors(key, iv, z):
    assert zuc.keystream(key, iv, 2) == z


def test_prefix_consistent():
    key, iv, z = VECTORS[2]
    long = zuc.keystream(key, iv, 40)
    assert long[:2] == z and zuc.keystream(key, iv, 7) == long[:7]


def test_sboxes_are_permutations():
    assert sorted(zuc.S0) == list(range(256))
    assert sorted(zuc.S1) == list(range(256))


def test_s1_affine_equivalent_to_inversion():
    # S1(x) = A * x^-1 + 0x55 in GF(2^8) mod x^8+x^7+x^3+x+1 (0x18B) with A
    # linear, so a single wrong entry in the typed-in table breaks this
    inv = [gf.inverse(x, 0x18B) for x in range(256)]
    cols = [zuc.S1[inv[1 << i]] ^ 0x55 for i in range(8)]

    def lin(y):
        r = 0
        for i in range(8):
            if (y >> i) & 1:
                r ^= cols[i]
        return r
    assert all(zuc.S1[x] == lin(inv[x]) ^ 0x55 for x in range(256))


def test_s0_is_three_round_feistel():
    # S0 has the structure x = x1||x2 (nibbles), t1 = x1 ^ P1(x2),
    # t2 = x2 ^ P2(t1), t3 = t1 ^ P3(t2), S0(x) = (t3||t2) <<< 5 with 4-bit
    # boxes P1..P3. Solve for P1..P3 (guessing P1(0)) and check all 256 entries.
    z = [((y << 3) | (y >> 5)) & 0xFF for y in zuc.S0]          # undo <<< 5

    def fits(p10):
        p2 = {x1 ^ p10: z[x1 << 4] & 15 for x1 in range(16)}
        p3, p1 = {}, {}
        for x in range(256):
            x1, x2, t3, t2 = x >> 4, x & 15, z[x] >> 4, z[x] & 15
            if x2 == 0 and p3.setdefault(t2, x1 ^ p10 ^ t3) != x1 ^ p10 ^ t3:
                return False
        if len(p3) != 16:
            return False
        for x in range(256):
            x1, x2, t3, t2 = x >> 4, x & 15, z[x] >> 4, z[x] & 15
            t1 = t3 ^ p3[t2]
            if p1.setdefault(x2, t1 ^ x1) != t1 ^ x1 or p2[t1] ^ x2 != t2:
                return False
        return True
    assert fits(9)                       # P1(0) = 9 in the ZUC design
    assert any(fits(p) for p in range(16))


def test_add31_and_lfsr_ranges():
    # 0 mod (2^31 - 1) is represented as 2^31 - 1 inside the adder
    assert zuc._add31(zuc.M31 - 1, 1) == zuc.M31
    assert zuc._add31(zuc.M31, 5) == 5
    assert zuc._add31(zuc.M31 - 1, zuc.M31 - 1) == zuc.M31 - 2
    st = zuc.init(bytes(16), bytes(16))
    assert all(0 < s <= zuc.M31 for s in st["s"])
