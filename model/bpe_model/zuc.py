# =============================================================================
# zuc.py   ZUC keystream generator
# =============================================================================

# "Specification of the 3GPP Confidentiality and Integrity Algorithms 128-EEA3 &
# 128-EIA3, Document 2: ZUC Specification" (ETSI/SAGE, version 1.6). key and iv
# are 16-byte strings with k0 = key[0] and iv0 = iv[0]. The state is a dict of
# 31-bit LFSR cells in "s" and the 32-bit words "R1" and "R2".
M31 = 0x7FFFFFFF
M32 = 0xFFFFFFFF

# S0 and S1 are typed in from section 3.4.2, not derived. The tests check that
# both are permutations and that S1 is affine-equivalent to inversion in GF(2^8)
# mod x^8+x^7+x^3+x+1.
S0 = bytes.fromhex(
    "3e 72 5b 47 ca e0 00 33 04 d1 54 98 09 b9 6d cb"
    "7b 1b f9 32 af 9d 6a a5 b8 2d fc 1d 08 53 03 90"
    "4d 4e 84 99 e4 ce d9 91 dd b6 85 48 8b 29 6e ac"
    "cd c1 f8 1e 73 43 69 c6 b5 bd fd 39 63 20 d4 38"
    "76 7d b2 a7 cf ed 57 c5 f3 2c bb 14 21 06 55 9b"
    "e3 ef 5e 31 4f 7f 5a a4 0d 82 51 49 5f ba 58 1c"
    "4a 16 d5 17 a8 92 24 1f 8c ff d8 ae 2e 01 d3 ad"
    "3b 4b da 46 eb c9 de 9a 8f 87 d7 3a 80 6f 2f c8"
    "b1 b4 37 f7 0a 22 13 28 7c cc 3c 89 c7 c3 96 56"
    "07 bf 7e f0 0b 2b 97 52 35 41 79 61 a6 4c 10 fe"
    "bc 26 95 88 8a b0 a3 fb c0 18 94 f2 e1 e5 e9 5d"
    "d0 dc 11 66 64 5c ec 59 42 75 12 f5 74 9c aa 23"
    "0e 86 ab be 2a 02 e7 67 e6 44 a2 6c c2 93 9f f1"
    "f6 fa 36 d2 50 68 9e 62 71 15 3d d6 40 c4 e2 0f"
    "8e 83 77 6b 25 05 3f 0c 30 ea 70 b7 a1 e8 a9 65"
    "8d 27 1a db 81 b3 a0 f4 45 7a 19 df ee 78 34 60")

S1 = bytes.fromhex(
    "55 c2 63 71 3b c8 47 86 9f 3c da 5b 29 aa fd 77"
    "8c c5 94 0c a6 1a 13 00 e3 a8 16 72 40 f9 f8 42"
    "44 26 68 96 81 d9 45 3e 10 76 c6 a7 8b 39 43 e1"
    "3a b5 56 2a c0 6d b3 05 22 66 bf dc 0b fa 62 48"
    "dd 20 11 06 36 c9 c1 cf f6 27 52 bb 69 f5 d4 87"
    "7f 84 4c d2 9c 57 a4 bc 4f 9a df fe d6 8d 7a eb"
    "2b 53 d8 5c a1 14 17 fb 23 d5 7d 30 67 73 08 09"
    "ee b7 70 3f 61 b2 19 8e 4e e5 4b 93 8f 5d db a9"
    "ad f1 ae 2e cb 0d fc f4 2d 46 6e 1d 97 e8 d1 e9"
    "4d 37 a5 75 5e 83 9e ab 82 9d b9 1c e0 cd 49 89"
    "01 b6 bd 58 24 a2 5f 38 78 99 15 90 50 b8 95 e4"
    "d0 91 c7 ce ed 0f b4 6f a0 cc f0 02 4a 79 c3 de"
    "a3 ef ea 51 e6 6b 18 ec 1b 2c 80 f7 74 e7 ff 21"
    "5a 6a 54 1e 41 31 92 35 c4 33 07 0a ba 7e 0e 34"
    "88 b1 98 7c f3 3d 60 6c 7b ca d3 1f 32 65 04 28"
    "64 be 85 9b 2f 59 8a d7 b0 25 ac af 12 03 e2 f2")

# Key-loading constants d0..d15 (15 bits each), section 3.5.1.
D = [0x44D7, 0x26BC, 0x626B, 0x135E, 0x5789, 0x35E2, 0x7135, 0x09AF,
     0x4D78, 0x2F13, 0x6BC4, 0x1AF1, 0x5E26, 0x3C4D, 0x789A, 0x47AC]


def _add31(a, b):
    """Addition modulo 2^31 - 1 (section 3.2)."""
    c = a + b
    return (c & M31) + (c >> 31)


def _rot31(x, k):
    return ((x << k) | (x >> (31 - k))) & M31


def _rotl32(x, k):
    return ((x << k) | (x >> (32 - k))) & M32


def lfsr_next(s):
    """v = 2^15 s15 + 2^17 s13 + 2^21 s10 + 2^20 s4 + (1 + 2^8) s0 mod (2^31 - 1)."""
    v = s[0]
    for term in (_rot31(s[0], 8), _rot31(s[4], 20), _rot31(s[10], 21),
                 _rot31(s[13], 17), _rot31(s[15], 15)):
        v = _add31(v, term)
    return v


def lfsr_init_mode(st, u):
    """LFSRWithInitialisationMode(u) (section 3.2)."""
    s16 = _add31(lfsr_next(st["s"]), u)
    if s16 == 0:
        s16 = M31
    st["s"] = st["s"][1:] + [s16]


def lfsr_work_mode(st):
    """LFSRWithWorkMode() (section 3.2)."""
    s16 = lfsr_next(st["s"])
    if s16 == 0:
        s16 = M31
    st["s"] = st["s"][1:] + [s16]


def bit_reorganization(s):
    """(X0, X1, X2, X3) of section 3.3, H being bits 30..15 and L bits 15..0."""
    def hi(x):
        return (x >> 15) & 0xFFFF

    def lo(x):
        return x & 0xFFFF
    return ((hi(s[15]) << 16) | lo(s[14]), (lo(s[11]) << 16) | hi(s[9]),
            (lo(s[7]) << 16) | hi(s[5]), (lo(s[2]) << 16) | hi(s[0]))


def L1(x):
    return x ^ _rotl32(x, 2) ^ _rotl32(x, 10) ^ _rotl32(x, 18) ^ _rotl32(x, 24)


def L2(x):
    return x ^ _rotl32(x, 8) ^ _rotl32(x, 14) ^ _rotl32(x, 22) ^ _rotl32(x, 30)


def S(x):
    """32-bit S-box layer with S0, S1, S0 and S1 from the most significant byte."""
    return ((S0[x >> 24] << 24) | (S1[(x >> 16) & 0xFF] << 16)
            | (S0[(x >> 8) & 0xFF] << 8) | S1[x & 0xFF])


def F(st, x0, x1, x2):
    """Nonlinear function F (section 3.4), which updates R1 and R2 and returns W."""
    w = ((x0 ^ st["R1"]) + st["R2"]) & M32
    w1 = (st["R1"] + x1) & M32
    w2 = st["R2"] ^ x2
    st["R1"] = S(L1(((w1 << 16) | (w2 >> 16)) & M32))
    st["R2"] = S(L2(((w2 << 16) | (w1 >> 16)) & M32))
    return w


def init(key, iv):
    """Key loading (section 3.5.1) and 32 initialisation rounds (3.6.1)."""
    s = [(key[i] << 23) | (D[i] << 8) | iv[i] for i in range(16)]
    st = {"s": s, "R1": 0, "R2": 0}
    for _ in range(32):
        x0, x1, x2, _x3 = bit_reorganization(st["s"])
        w = F(st, x0, x1, x2)
        lfsr_init_mode(st, w >> 1)
    return st


def generate(st, n):
    """Working stage (section 3.6.2), one discarded round and then n words."""
    x0, x1, x2, _x3 = bit_reorganization(st["s"])
    F(st, x0, x1, x2)
    lfsr_work_mode(st)
    out = []
    for _ in range(n):
        x0, x1, x2, x3 = bit_reorganization(st["s"])
        out.append(F(st, x0, x1, x2) ^ x3)
        lfsr_work_mode(st)
    return out


def keystream(key, iv, n):
    """First n 32-bit keystream words z1..zn for 16-byte key and iv."""
    return generate(init(bytes(key), bytes(iv)), n)
