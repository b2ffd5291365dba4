# =============================================================================
# snow3g.py   SNOW 3G keystream generator
# =============================================================================
from . import aes, gf

# "Specification of the 3GPP Confidentiality and Integrity Algorithms UEA2 &
# UIA2, Document 2: SNOW 3G Specification" (ETSI/SAGE, version 1.1). Key and IV
# are word lists [k0, k1, k2, k3] and [IV0, IV1, IV2, IV3] in the order of its
# section 4.1. The state is a dict of 32-bit words, the LFSR in "s" and the FSM
# in "R1", "R2" and "R3".
M32 = 0xFFFFFFFF
SR = aes.SBOX


def _g49(x):
    r = 0
    for e in (1, 9, 13, 15, 33, 41, 45, 47, 49):
        r ^= gf.power(x, e, 0x169)
    return r


# S_Q(x) = g49(x) ^ 0x25, with the Dickson polynomial
# g49(x) = x + x^9 + x^13 + x^15 + x^33 + x^41 + x^45 + x^47 + x^49
# over GF(2^8) mod x^8+x^6+x^5+x^3+1 (0x169)
SQ = [_g49(x) ^ 0x25 for x in range(256)]


def mulx(v, c):
    """MULx(V, c) of section 3.1.1."""
    return ((v << 1) ^ c) & 0xFF if v & 0x80 else v << 1


def mulxpow(v, i, c):
    for _ in range(i):
        v = mulx(v, c)
    return v


def _w(b0, b1, b2, b3):
    return (b0 << 24) | (b1 << 16) | (b2 << 8) | b3


# MULalpha and DIValpha from MULxPOW with c = 0xA9
MUL_ALPHA = [_w(mulxpow(c, 23, 0xA9), mulxpow(c, 245, 0xA9),
                mulxpow(c, 48, 0xA9), mulxpow(c, 239, 0xA9)) for c in range(256)]
DIV_ALPHA = [_w(mulxpow(c, 16, 0xA9), mulxpow(c, 39, 0xA9),
                mulxpow(c, 6, 0xA9), mulxpow(c, 64, 0xA9)) for c in range(256)]


def _s_box32(w, box, c):
    """S1 (box S_R, c = 0x1B) and S2 (box S_Q, c = 0x69), a byte substitution
    followed by an AES-like MixColumn with MULx(., c)."""
    s0, s1, s2, s3 = (box[(w >> sh) & 0xFF] for sh in (24, 16, 8, 0))
    r0 = mulx(s0, c) ^ s1 ^ s2 ^ mulx(s3, c) ^ s3
    r1 = mulx(s0, c) ^ s0 ^ mulx(s1, c) ^ s2 ^ s3
    r2 = s0 ^ mulx(s1, c) ^ s1 ^ mulx(s2, c) ^ s3
    r3 = s0 ^ s1 ^ mulx(s2, c) ^ s2 ^ mulx(s3, c)
    return _w(r0, r1, r2, r3)


def S1(w):
    return _s_box32(w, SR, 0x1B)


def S2(w):
    return _s_box32(w, SQ, 0x69)


def clock_fsm(st):
    """ClockFSM (section 3.4.6), returning F."""
    s = st["s"]
    f = ((s[15] + st["R1"]) & M32) ^ st["R2"]
    r = (st["R2"] + (st["R3"] ^ s[5])) & M32
    st["R3"] = S2(st["R2"])
    st["R2"] = S1(st["R1"])
    st["R1"] = r
    return f


def _lfsr_feedback(s):
    return (((s[0] << 8) & M32) ^ MUL_ALPHA[s[0] >> 24] ^ s[2]
            ^ (s[11] >> 8) ^ DIV_ALPHA[s[11] & 0xFF])


def clock_lfsr_init(st, f):
    """ClockLFSRInitializationMode(F) (section 3.4.4)."""
    v = _lfsr_feedback(st["s"]) ^ f
    st["s"] = st["s"][1:] + [v]


def clock_lfsr_keystream(st):
    """ClockLFSRKeyStreamMode (section 3.4.5)."""
    v = _lfsr_feedback(st["s"])
    st["s"] = st["s"][1:] + [v]


def init(key, iv):
    """Key/IV loading and the 32 initialisation clocks (section 4.1)."""
    k0, k1, k2, k3 = key
    one = M32
    s = [k0 ^ one, k1 ^ one, k2 ^ one, k3 ^ one, k0, k1, k2, k3,
         k0 ^ one, k1 ^ one ^ iv[3], k2 ^ one ^ iv[2], k3 ^ one,
         k0 ^ iv[1], k1, k2, k3 ^ iv[0]]
    st = {"s": s, "R1": 0, "R2": 0, "R3": 0}
    for _ in range(32):
        clock_lfsr_init(st, clock_fsm(st))
    return st


def generate(st, n):
    """Keystream mode (section 4.2), one discarded FSM clock and then n words."""
    clock_fsm(st)
    clock_lfsr_keystream(st)
    out = []
    for _ in range(n):
        f = clock_fsm(st)
        out.append(f ^ st["s"][0])
        clock_lfsr_keystream(st)
    return out


def keystream(key, iv, n):
    """First n 32-bit keystream words z1..zn for key [k0..k3] and IV [IV0..IV3]."""
    return generate(init(key, iv), n)
