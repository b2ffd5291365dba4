# =============================================================================
# tables.py   table layer contents
# =============================================================================
from .. import aes, gf, rs, snow3g, zuc


def _m(a, b):
    return gf.mul(a, b, aes.POLY)


def pack(b0, b1, b2, b3):
    return b0 | (b1 << 8) | (b2 << 16) | (b3 << 24)


def te0(x):
    s = aes.SBOX[x]
    return pack(_m(2, s), s, s, _m(3, s))


def td0(x):
    s = aes.INV_SBOX[x]
    return pack(_m(0x0E, s), _m(0x09, s), _m(0x0D, s), _m(0x0B, s))


def t3_shared(x):
    """Inverse S-box, RS inverse, RS logarithm and RS antilogarithm."""
    inverse = rs.div(1, x) if x else 0
    log = rs.LOG[x] if x else 0
    return pack(aes.INV_SBOX[x], inverse, log, rs.EXP[x % 255])


def snow_s1(x):
    a = snow3g.SR[x]
    return pack(snow3g.mulx(a, 0x1B), a, a, snow3g.mulx(a, 0x1B) ^ a)


def snow_s2(x):
    a = snow3g.SQ[x]
    return pack(snow3g.mulx(a, 0x69), a, a, snow3g.mulx(a, 0x69) ^ a)


def zuc_sbox(x):
    return pack(zuc.S1[x], zuc.S0[x], zuc.S1[x], zuc.S0[x])


TE0 = [te0(x) for x in range(256)]
TD0 = [td0(x) for x in range(256)]
T3_SHARED = [t3_shared(x) for x in range(256)]
SNOW_S1 = [snow_s1(x) for x in range(256)]
SNOW_S2 = [snow_s2(x) for x in range(256)]
SNOW_MUL_ALPHA = list(snow3g.MUL_ALPHA)
SNOW_DIV_ALPHA = list(snow3g.DIV_ALPHA)
ZUC_SBOX = [zuc_sbox(x) for x in range(256)]
