# =============================================================================
# rs.py   RS(255,239) encoder and decoders over GF(2^8)
# =============================================================================
from . import gf

# The code parameters are those of ITU-T G.709 "Interfaces for the optical
# transport network" Annex A. The field polynomial is x^8+x^4+x^3+x^2+1, alpha
# is 0x02 and g(x) is the product of (x - alpha^i) for i = 0..15, so the first
# consecutive root is alpha^0.
#
# word[0] is the coefficient of x^254 (message first, then the 16 parity
# bytes), so byte j has the error locator X = alpha^(254 - j). Polynomials
# are coefficient lists, lowest degree first.
POLY = 0x11D
N, K = 255, 239
NPAR = N - K          # 16 = 2t
T = NPAR // 2         # 8
EXP, LOG = gf.exp_log_tables(POLY)


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_pow(i):
    return EXP[i % 255]


def poly_eval(p, x):
    """Evaluate p (lowest degree first) at x by Horner's rule."""
    r = 0
    for c in reversed(p):
        r = mul(r, x) ^ c
    return r


def poly_mul(p, q):
    r = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            r[i + j] ^= mul(a, b)
    return r


def generator():
    """g(x) coefficients, lowest first (g[16] = 1)."""
    g = [1]
    for i in range(NPAR):
        g = poly_mul(g, [alpha_pow(i), 1])
    return g


GEN = generator()


def encode(msg):
    """Systematic encoder: 239 message bytes -> 255-byte codeword (msg + parity)."""
    assert len(msg) == K
    # LFSR division of msg(x) * x^16 by g(x), reg[15] the highest degree
    reg = [0] * NPAR
    for m in msg:
        fb = m ^ reg[-1]
        reg = [0] + reg[:-1]
        for i in range(NPAR):
            reg[i] ^= mul(fb, GEN[i])
    return bytes(msg) + bytes(reversed(reg))


def syndromes(word):
    """S_i = r(alpha^i), i = 0..15 (word[0] is the x^254 coefficient)."""
    return [poly_eval(list(reversed(word)), alpha_pow(i)) for i in range(NPAR)]


def berlekamp_massey(s):
    """Classic BM: error locator Lambda(x) (lowest first, Lambda[0] = 1)."""
    lam, b = [1], [1]
    L, m, bb = 0, 1, 1
    for n in range(len(s)):
        d = s[n]
        for i in range(1, L + 1):
            if i < len(lam):
                d ^= mul(lam[i], s[n - i])
        if d == 0:
            m += 1
            continue
        coef = div(d, bb)
        new = lam + [0] * max(0, len(b) + m - len(lam))
        for i, c in enumerate(b):
            new[i + m] ^= mul(coef, c)
        if 2 * L <= n:
            b, L, bb, m = lam, n + 1 - L, d, 1
        else:
            m += 1
        lam = new
    return _trim(lam)


def _trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def ribm(s):
    """Reformulated inversionless BM (riBM) of "High-speed architectures for
    Reed-Solomon decoders", IEEE Transactions on VLSI Systems, 2001.

    Returns (lam, omega_h). lam is a scaled Lambda(x) (coefficients 0..t).
    omega_h is delta_0..delta_{t-1} after 2t steps, which equals the same scale
    times coefficients x^{2t}..x^{3t-1} of Lambda(x)S(x), the high evaluator."""
    t = T
    lam = [1] + [0] * t
    b = [1] + [0] * t
    delta = list(s) + [0] * t + [1]       # delta_0..delta_3t
    theta = list(delta)
    k, gamma = 0, 1
    for _ in range(2 * t):
        d0 = delta[0]
        lam_new = [mul(gamma, lam[i]) ^ mul(d0, b[i - 1] if i else 0) for i in range(t + 1)]
        delta_new = [mul(gamma, delta[i + 1] if i < 3 * t else 0) ^ mul(d0, theta[i])
                     for i in range(3 * t + 1)]
        if d0 != 0 and k >= 0:
            b = lam
            theta = delta[1:] + [0]
            gamma = d0
            k = -k - 1
        else:
            b = [0] + b[:-1]
            k = k + 1
        lam, delta = lam_new, delta_new
    return lam, delta[:t]


def chien(lam):
    """Byte indices j (0..254) with Lambda(X_j^{-1}) = 0, X_j = alpha^(254 - j)."""
    return [j for j in range(N) if poly_eval(lam, alpha_pow(-(N - 1 - j))) == 0]


def _deriv(p):
    # formal derivative, odd-degree terms only in characteristic 2
    return [p[i] if i % 2 == 1 else 0 for i in range(1, len(p))] or [0]


def decode(word, use_ribm=False):
    """Decode a 255-byte word into (corrected_bytes, n_errors, failed).

    Decoding fails when deg Lambda is 0 or above 8 with nonzero syndromes, or
    when the Chien search finds a root count other than deg Lambda. The word is
    then returned unchanged with n_errors = 0. use_ribm selects the riBM solver
    in place of the classic Berlekamp-Massey."""
    word = bytes(word)
    assert len(word) == N
    s = syndromes(word)
    if not any(s):
        return word, 0, False
    if use_ribm:
        lam, omega_h = ribm(s)
        lam = _trim(lam)
    else:
        lam = berlekamp_massey(s)
        omega = (poly_mul(lam, s))[:NPAR]       # Omega = Lambda * S mod x^2t
    nu = len(lam) - 1
    if nu < 1 or nu > T:
        return word, 0, True
    pos = chien(lam)
    if len(pos) != nu:
        return word, 0, True
    dlam = _deriv(lam)
    out = bytearray(word)
    for j in pos:
        x = alpha_pow(N - 1 - j)                # X_j
        xinv = alpha_pow(-(N - 1 - j))
        den = poly_eval(dlam, xinv)
        if den == 0:
            return word, 0, True
        if use_ribm:
            # Y = X^{-(m0 + 2t - 1)} * omega_h(X^-1) / Lambda'(X^-1), m0 = 0
            y = mul(alpha_pow(-(NPAR - 1) * (N - 1 - j)), div(poly_eval(omega_h, xinv), den))
        else:
            # Forney, m0 = 0: Y = X^{1 - m0} * Omega(X^-1) / Lambda'(X^-1)
            y = mul(x, div(poly_eval(omega, xinv), den))
        out[j] ^= y
    return bytes(out), nu, False
