# =============================================================================
# gf.py   GF(2^8) arithmetic for any degree-8 polynomial
# =============================================================================

# A polynomial is an integer with bit 8 set, 0x11B for AES and 0x11D for RS.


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
    """[x^8 mod p, x^9 mod p, ..., x^14 mod p], the 7 bytes the hardware stores."""
    consts = []
    v = poly & 0xFF  # x^8 mod p
    for _ in range(7):
        consts.append(v)
        v = mul(v, 2, poly)
    return consts


def mul_hw(a, b, consts):
    """Multiply as the hardware does, folding each of the carry-less product's
    bits 8..14 back with its constant x^k mod p."""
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
    """(exp, log) of a primitive element, exp[i] = alpha^i for i = 0..509 and
    log[x] for x = 1..255 (log[0] is None). exp is doubled to save a mod 255."""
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
