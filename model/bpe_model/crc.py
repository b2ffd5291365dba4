# =============================================================================
# crc.py   bit-serial and sliced CRC, widths 8 to 32
# =============================================================================
from collections import namedtuple

# poly and init are given unreflected, as in the catalogues, and reflected
# means refin = refout = True
Params = namedtuple("Params", "width poly init reflected xorout")

M32 = 0xFFFFFFFF

# CRC-32 is the CRC of ITU-T V.42 and IEEE 802.3, and CRC-24 the one of RFC 4880
# "OpenPGP Message Format" section 6.1. The other sets are the catalogue
# definitions of the named CRCs.
CRC8 = Params(8, 0x07, 0x00, False, 0x00)
CRC16_CCITT_FALSE = Params(16, 0x1021, 0xFFFF, False, 0x0000)
CRC16_ARC = Params(16, 0x8005, 0x0000, True, 0x0000)
CRC24_OPENPGP = Params(24, 0x864CFB, 0xB704CE, False, 0x000000)
CRC32 = Params(32, 0x04C11DB7, 0xFFFFFFFF, True, 0xFFFFFFFF)
CRC32C = Params(32, 0x1EDC6F41, 0xFFFFFFFF, True, 0xFFFFFFFF)


def reflect(v, nbits):
    r = 0
    for _ in range(nbits):
        r = (r << 1) | (v & 1)
        v >>= 1
    return r


def crc(params, data):
    """Bit-serial CRC in the Rocksoft model, the reference for the sliced forms."""
    w = params.width
    mask = (1 << w) - 1
    reg = params.init & mask
    for byte in data:
        if params.reflected:
            byte = reflect(byte, 8)
        for i in range(7, -1, -1):
            top = ((reg >> (w - 1)) ^ (byte >> i)) & 1
            reg = (reg << 1) & mask
            if top:
                reg ^= params.poly
    if params.reflected:
        reg = reflect(reg, w)
    return reg ^ params.xorout


# -----------------------------------------------------------------------------
# Table form
# -----------------------------------------------------------------------------

# The width-bit register sits in 32 bits, right-aligned and shifted right if
# reflected, left-aligned and shifted left if plain.

def init_register(params):
    """Register value before the first byte, in the 32-bit table form."""
    if params.reflected:
        return reflect(params.init, params.width)
    return (params.init << (32 - params.width)) & M32


def final_value(params, reg):
    """CRC value from a 32-bit table-form register."""
    if params.reflected:
        return reg ^ params.xorout
    return (reg >> (32 - params.width)) ^ params.xorout


def slicing_tables(params, count=4):
    """tables[k][x] is the register contribution of byte x followed by k zero
    bytes (k = 0..count-1), in the 32-bit form of params."""
    t0 = []
    if params.reflected:
        p = reflect(params.poly, params.width)
        for x in range(256):
            r = x
            for _ in range(8):
                r = (r >> 1) ^ (p if r & 1 else 0)
            t0.append(r)
    else:
        p = (params.poly << (32 - params.width)) & M32
        for x in range(256):
            r = x << 24
            for _ in range(8):
                r = ((r << 1) & M32) ^ (p if r & 0x80000000 else 0)
            t0.append(r)
    tables = [t0]
    for _ in range(1, count):
        prev = tables[-1]
        if params.reflected:
            tables.append([(v >> 8) ^ t0[v & 0xFF] for v in prev])
        else:
            tables.append([((v << 8) & M32) ^ t0[v >> 24] for v in prev])
    return tables


def slice_step(params, reg, group, tables):
    """One hardware step on k = len(group) valid bytes (1 <= k <= len(tables)).

    Byte i of the group is XORed with CRC byte i (register bits 8i+7..8i if
    reflected, bits 31-8i..24-8i if plain) and looked up in table k-1-i. The
    new register is the XOR of the lookups and of the old register shifted by
    8k bits, right if reflected and left if plain, with the bits shifted out
    dropped."""
    k = len(group)
    assert 1 <= k <= len(tables)
    new = 0
    for i, b in enumerate(group):
        if params.reflected:
            cb = (reg >> (8 * i)) & 0xFF
        else:
            cb = (reg >> (24 - 8 * i)) & 0xFF
        new ^= tables[k - 1 - i][b ^ cb]
    if params.reflected:
        new ^= reg >> (8 * k) if 8 * k < 32 else 0
    else:
        new ^= (reg << (8 * k)) & M32
    return new


def crc_slice(params, data, lanes, tables=None, trace=None):
    """CRC of data taken `lanes` bytes per slice_step, the last group possibly
    shorter. The register after each step is appended to trace if it is a list."""
    tables = tables or slicing_tables(params, lanes)
    reg = init_register(params)
    for pos in range(0, len(data), lanes):
        reg = slice_step(params, reg, data[pos:pos + lanes], tables)
        if trace is not None:
            trace.append(reg)
    return final_value(params, reg)
