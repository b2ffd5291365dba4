# =============================================================================
# test_aes.py   AES-128 model against FIPS 197 and SP 800-38A
# =============================================================================
import random

from bpe_model import aes

H = bytes.fromhex

# FIPS 197 "Advanced Encryption Standard (AES)", Appendix C.1 (AES-128 example vector)
C1_KEY = H("000102030405060708090a0b0c0d0e0f")
C1_PT = H("00112233445566778899aabbccddeeff")
C1_CT = H("69c4e0d86a7b0430d8cdb78070b4c55a")

# FIPS 197, Appendix A.1 (Expansion of a 128-bit Cipher Key), selected words w[i]
A1_KEY = H("2b7e151628aed2a6abf7158809cf4f3c")
A1_WORDS = {0: 0x2B7E1516, 3: 0x09CF4F3C, 4: 0xA0FAFE17, 5: 0x88542CB1,
            6: 0x23A33939, 7: 0x2A6C7605, 40: 0xD014F9A8, 41: 0xC9EE2589,
            42: 0xE13F0CC8, 43: 0xB6630CA6}

# NIST SP 800-38A "Recommendation for Block Cipher Modes of Operation",
# Appendix F.2.1 and F.2.2 (CBC-AES128.Encrypt and CBC-AES128.Decrypt)
SP_KEY = H("2b7e151628aed2a6abf7158809cf4f3c")
SP_PT = H("6bc1bee22e409f96e93d7e117393172a"
          "ae2d8a571e03ac9c9eb76fac45af8e51"
          "30c81c46a35ce411e5fbc1191a0a52ef"
          "f69f2445df4f9b17ad2b417be66c3710")
CBC_IV = H("000102030405060708090a0b0c0d0e0f")
CBC_CT = H("7649abac8119b246cee98e9b12e9197d"
           "5086cb9b507219ee95db113a917678b2"
           "73bed6b8e3c1743b7116e69e22229516"
           "3ff1caa1681fac09120eca307586e1a7")
# NIST SP 800-38A, Appendix F.5.1 and F.5.2 (CTR-AES128.Encrypt and
# CTR-AES128.Decrypt), with the key and plaintext of F.2.1
CTR_INIT = H("f0f1f2f3f4f5f6f7f8f9fafbfcfdfeff")
CTR_CT = H("874d6191b620e3261bef6864990db6ce"
           "9806f66b7970fdff8617187bb9fffdff"
           "5ae4df3edbd5d35e5b4f09020db03eab"
           "1e031dda2fbe03d1792170a0f3009cee")


def test_sbox_is_permutation_and_inverse():
    assert sorted(aes.SBOX) == list(range(256))
    assert all(aes.INV_SBOX[aes.SBOX[x]] == x for x in range(256))
    # no fixed points and no opposite fixed points, by design of the S-box
    assert all(aes.SBOX[x] != x and aes.SBOX[x] != x ^ 0xFF for x in range(256))


def test_fips197_c1():
    assert aes.encrypt_block(C1_KEY, C1_PT) == C1_CT
    assert aes.decrypt_block(C1_KEY, C1_CT) == C1_PT
    assert aes.decrypt_block_equivalent(C1_KEY, C1_CT) == C1_PT


def test_fips197_a1_key_expansion():
    w = aes.key_words(A1_KEY)
    assert len(w) == 44 and len(aes.expand_key(A1_KEY)) == 11
    for i, v in A1_WORDS.items():
        assert w[i] == v, i


def test_cbc_sp800_38a_f2():
    assert aes.cbc_encrypt(SP_KEY, CBC_IV, SP_PT) == CBC_CT   # F.2.1
    assert aes.cbc_decrypt(SP_KEY, CBC_IV, CBC_CT) == SP_PT   # F.2.2


def test_ctr_sp800_38a_f5():
    assert aes.ctr_encrypt(SP_KEY, CTR_INIT, SP_PT) == CTR_CT  # F.5.1
    assert aes.ctr_decrypt(SP_KEY, CTR_INIT, CTR_CT) == SP_PT  # F.5.2


def test_counter_wraps_whole_block():
    assert aes.inc_counter(b"\xff" * 16) == bytes(16)
    assert aes.inc_counter(b"\x00" * 8 + b"\xff" * 8) == b"\x00" * 7 + b"\x01" + bytes(8)


def test_mix_columns_roundtrip_and_tables():
    rnd = random.Random(1)
    for _ in range(50):
        s = bytes(rnd.randrange(256) for _ in range(16))
        assert aes.inv_mix_columns(aes.mix_columns(s)) == s
    for x in range(256):
        te = aes.mix_columns(bytes([aes.SBOX[x]]) + bytes(15))[:4]
        assert int.from_bytes(te, "big") == aes.TE0[x]
        td = aes.inv_mix_columns(bytes([aes.INV_SBOX[x]]) + bytes(15))[:4]
        assert int.from_bytes(td, "big") == aes.TD0[x]


def _ror(w, n):
    return ((w >> n) | (w << (32 - n))) & 0xFFFFFFFF


def _t_round(s, table, rk, inverse):
    """One T-table round, output column c being the XOR over rows r of
    ROR(T[s[r][c +- r]], 8r), then the round key."""
    out = bytearray()
    for c in range(4):
        w = 0
        for r in range(4):
            src = (c - r) % 4 if inverse else (c + r) % 4
            w ^= _ror(table[s[r + 4 * src]], 8 * r)
        out += w.to_bytes(4, "big")
    return aes.add_round_key(out, rk)


def test_t_table_encrypt_and_equivalent_decrypt():
    rk = aes.expand_key(C1_KEY)
    s = aes.add_round_key(C1_PT, rk[0])
    for r in range(1, 10):
        s = _t_round(s, aes.TE0, rk[r], False)
    assert aes.add_round_key(aes.shift_rows(aes.sub_bytes(s)), rk[10]) == C1_CT
    dk = aes.equivalent_decrypt_keys(C1_KEY)
    s = aes.add_round_key(C1_CT, dk[0])
    for r in range(1, 10):
        s = _t_round(s, aes.TD0, dk[r], True)
    assert aes.add_round_key(aes.inv_shift_rows(aes.inv_sub_bytes(s)), dk[10]) == C1_PT


def test_random_roundtrip():
    rnd = random.Random(2)
    for _ in range(20):
        k = bytes(rnd.randrange(256) for _ in range(16))
        p = bytes(rnd.randrange(256) for _ in range(16))
        c = aes.encrypt_block(k, p)
        assert aes.decrypt_block(k, c) == p == aes.decrypt_block_equivalent(k, c)

