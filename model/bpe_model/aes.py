# =============================================================================
# aes.py   AES-128 block cipher, modes and T-tables
# =============================================================================
from . import gf

# FIPS 197 "Advanced Encryption Standard (AES)". A 16-byte block is the state
# with column c in bytes 4c..4c+3, row 0 first, so byte r + 4c is s[r][c].
POLY = 0x11B


# -----------------------------------------------------------------------------
# S-box and T-tables
# -----------------------------------------------------------------------------

def _rotl8(x, n):
    return ((x << n) | (x >> (8 - n))) & 0xFF


def _make_sbox():
    """Inversion in GF(2^8) and the affine transform of FIPS 197 section 5.1.1."""
    sbox = []
    for x in range(256):
        b = gf.inverse(x, POLY)
        sbox.append(b ^ _rotl8(b, 1) ^ _rotl8(b, 2) ^ _rotl8(b, 3) ^ _rotl8(b, 4) ^ 0x63)
    return sbox


SBOX = _make_sbox()
INV_SBOX = [0] * 256
for _x, _y in enumerate(SBOX):
    INV_SBOX[_y] = _x
del _x, _y


def xtime(x):
    return gf.mul(x, 2, POLY)


def _m(a, b):
    return gf.mul(a, b, POLY)


def _word(b0, b1, b2, b3):
    return (b0 << 24) | (b1 << 16) | (b2 << 8) | b3


# Te0[x] holds (02, 01, 01, 03) * S(x) and Td0[x] holds (0e, 09, 0d, 0b) * IS(x),
# row 0 in the most significant byte
TE0 = [_word(_m(2, s), s, s, _m(3, s)) for s in SBOX]
TD0 = [_word(_m(0x0E, s), _m(0x09, s), _m(0x0D, s), _m(0x0B, s)) for s in INV_SBOX]


# -----------------------------------------------------------------------------
# Round transforms
# -----------------------------------------------------------------------------

def sub_bytes(s):
    return bytes(SBOX[b] for b in s)


def inv_sub_bytes(s):
    return bytes(INV_SBOX[b] for b in s)


def shift_rows(s):
    # s'[r][c] = s[r][(c + r) mod 4]
    return bytes(s[r + 4 * ((c + r) % 4)] for c in range(4) for r in range(4))


def inv_shift_rows(s):
    return bytes(s[r + 4 * ((c - r) % 4)] for c in range(4) for r in range(4))


def _mix(s, coef):
    out = bytearray(16)
    for c in range(4):
        col = s[4 * c:4 * c + 4]
        for r in range(4):
            v = 0
            for i in range(4):
                v ^= _m(coef[(i - r) % 4], col[i])
            out[4 * c + r] = v
    return bytes(out)


def mix_columns(s):
    return _mix(s, (2, 3, 1, 1))


def inv_mix_columns(s):
    return _mix(s, (0x0E, 0x0B, 0x0D, 0x09))


def add_round_key(s, k):
    return bytes(a ^ b for a, b in zip(s, k))


# -----------------------------------------------------------------------------
# Key schedule and block cipher
# -----------------------------------------------------------------------------

def expand_key(key):
    """Eleven round keys of 16 bytes (FIPS 197 section 5.2)."""
    assert len(key) == 16
    w = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        t = list(w[i - 1])
        if i % 4 == 0:
            t = [SBOX[b] for b in t[1:] + t[:1]]
            t[0] ^= rcon
            rcon = xtime(rcon)
        w.append([a ^ b for a, b in zip(w[i - 4], t)])
    return [bytes(sum(w[4 * r:4 * r + 4], [])) for r in range(11)]


def key_words(key):
    """Key schedule words w[0..43] as 32-bit integers (FIPS 197 section 5.2)."""
    return [int.from_bytes(rk[4 * j:4 * j + 4], "big") for rk in expand_key(key) for j in range(4)]


def encrypt_block(key, block, round_keys=None):
    rk = round_keys or expand_key(key)
    s = add_round_key(bytes(block), rk[0])
    for r in range(1, 10):
        s = add_round_key(mix_columns(shift_rows(sub_bytes(s))), rk[r])
    return add_round_key(shift_rows(sub_bytes(s)), rk[10])


def decrypt_block(key, block, round_keys=None):
    """Inverse cipher of FIPS 197 section 5.3."""
    rk = round_keys or expand_key(key)
    s = add_round_key(bytes(block), rk[10])
    for r in range(9, 0, -1):
        s = inv_mix_columns(add_round_key(inv_sub_bytes(inv_shift_rows(s)), rk[r]))
    return add_round_key(inv_sub_bytes(inv_shift_rows(s)), rk[0])


def equivalent_decrypt_keys(key):
    """Round keys of the equivalent inverse cipher (FIPS 197 section 5.3.5),
    dk[0] = rk[10], dk[r] = InvMixColumns(rk[10 - r]) for r = 1..9, dk[10] = rk[0]."""
    rk = expand_key(key)
    return [rk[10]] + [inv_mix_columns(rk[10 - r]) for r in range(1, 10)] + [rk[0]]


def decrypt_block_equivalent(key, block, dec_keys=None):
    """Equivalent inverse cipher (FIPS 197 section 5.3.5), in the round order of encryption."""
    dk = dec_keys or equivalent_decrypt_keys(key)
    s = add_round_key(bytes(block), dk[0])
    for r in range(1, 10):
        s = add_round_key(inv_mix_columns(inv_shift_rows(inv_sub_bytes(s))), dk[r])
    return add_round_key(inv_shift_rows(inv_sub_bytes(s)), dk[10])


# -----------------------------------------------------------------------------
# Modes of operation
# -----------------------------------------------------------------------------

# NIST SP 800-38A "Recommendation for Block Cipher Modes of Operation"

def inc_counter(ctr):
    """Standard incrementing function of SP 800-38A Appendix B.1, over the whole
    128-bit block."""
    return ((int.from_bytes(ctr, "big") + 1) % (1 << 128)).to_bytes(16, "big")


def ctr_crypt(key, counter, data):
    """CTR encryption and decryption. The keystream of a short last block is truncated."""
    rk = expand_key(key)
    out = bytearray()
    ctr = bytes(counter)
    for i in range(0, len(data), 16):
        ks = encrypt_block(None, ctr, rk)
        out += bytes(a ^ b for a, b in zip(data[i:i + 16], ks))
        ctr = inc_counter(ctr)
    return bytes(out)


ctr_encrypt = ctr_decrypt = ctr_crypt


def cbc_encrypt(key, iv, data):
    assert len(data) % 16 == 0
    rk = expand_key(key)
    out = bytearray()
    prev = bytes(iv)
    for i in range(0, len(data), 16):
        prev = encrypt_block(None, add_round_key(data[i:i + 16], prev), rk)
        out += prev
    return bytes(out)


def cbc_decrypt(key, iv, data):
    assert len(data) % 16 == 0
    rk = expand_key(key)
    out = bytearray()
    prev = bytes(iv)
    for i in range(0, len(data), 16):
        blk = bytes(data[i:i + 16])
        out += add_round_key(decrypt_block(None, blk, rk), prev)
        prev = blk
    return bytes(out)
