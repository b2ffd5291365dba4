"""GF(2^8) arithmetic for any degree-8 polynomial given as 0x1xx.

The polynomial is an int with bit 8 set, e.g. 0x11B (AES) or 0x11D (RS,
x^8+x^4+x^3+x^2+1).
"""


def mul(a, b, poly):
    """Plain shift-and-reduce multiply of two field elements."""
    r = 0
    while b:
        if b & 1:
            r ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= poly
    return r


def clmul(a, b):
    """Carry-less product of two bytes (up to 15 bits, degree <= 14)."""
    r = 0
    for i in range(8):
        if (b >> i) & 1:
            r ^= a << i
    return r


def reduction_constants(poly):
    """[x^8 mod p, x^9 mod p, ..., x^14 mod p] (7 bytes), as hardware stores them."""
    consts = []
    v = poly & 0xFF  # x^8 mod p
    for _ in range(7):
        consts.append(v)
        v = mul(v, 2, poly)
    return consts


def mul_hw(a, b, consts):
    """Multiply as the hardware does: carry-less product, then fold each of
    the product bits 8..14 back with its constant x^k mod p (k = 8..14)."""
    p = clmul(a, b)
    r = p & 0xFF
    for k in range(8, 15):
        if (p >> k) & 1:
            r ^= consts[k - 8]
    return r


def power(a, n, poly):
    r = 1
    while n:
        if n & 1:
            r = mul(r, a, poly)
        a = mul(a, a, poly)
        n >>= 1
    return r


def inverse(a, poly):
    """Multiplicative inverse (a^254); inverse(0) is defined as 0."""
    return power(a, 254, poly)


def exp_log_tables(poly, alpha=2):
    """(exp, log) for a primitive polynomial: exp[i] = alpha^i for
    i = 0..509 (doubled to skip a mod 255), log[x] for x = 1..255 (log[0] = None)."""
    exp = [0] * 510
    log = [None] * 256
    x = 1
    for i in range(255):
        exp[i] = x
        if log[x] is not None:
            raise ValueError("alpha 0x%02x is not primitive for poly 0x%03x" % (alpha, poly))
        log[x] = i
        x = mul(x, alpha, poly)
    for i in range(255, 510):
        exp[i] = exp[i - 255]
    return exp, log
