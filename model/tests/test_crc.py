# =============================================================================
# test_crc.py   CRC check values and sliced forms
# =============================================================================
import random

import pytest

from bpe_model import crc

# Catalogue check values, the CRC of the ASCII string "123456789" for each
# parameter set. CRC-32 is the CRC of ITU-T V.42 and IEEE 802.3, and
# CRC-24/OPENPGP is from RFC 4880 "OpenPGP Message Format" section 6.1.
CHECKS = [
    (crc.CRC8, 0xF4),
    (crc.CRC16_CCITT_FALSE, 0x29B1),
    (crc.CRC16_ARC, 0xBB3D),
    (crc.CRC24_OPENPGP, 0x21CF02),
    (crc.CRC32, 0xCBF43926),
    (crc.CRC32C, 0xE3069283),
]


@pytest.mark.parametrize("params,check", CHECKS)
def test_check_values(params, check):
    assert crc.crc(params, b"123456789") == check


@pytest.mark.parametrize("params,check", CHECKS)
@pytest.mark.parametrize("lanes", [3, 4])
def test_slice_matches_bit_serial(params, check, lanes):
    rnd = random.Random(1000 * lanes + params.width)
    tables = crc.slicing_tables(params, lanes)
    assert crc.crc_slice(params, b"123456789", lanes, tables) == check
    for _ in range(60):
        data = bytes(rnd.randrange(256) for _ in range(rnd.randint(1, 100)))
        assert crc.crc_slice(params, data, lanes, tables) == crc.crc(params, data)


@pytest.mark.parametrize("params", [p for p, _ in CHECKS])
def test_lanes_1_2_and_trace(params):
    data = bytes(range(37))
    for lanes in (1, 2):
        assert crc.crc_slice(params, data, lanes) == crc.crc(params, data)
    trace = []
    crc.crc_slice(params, data, 4, trace=trace)
    assert len(trace) == 10


def _ref_table_entry(params, x, k):
    """Contribution of byte x followed by k zero bytes, from the bit-serial CRC
    with init 0 and xorout 0, in the register form of the table."""
    p0 = params._replace(init=0, xorout=0)
    v = crc.crc(p0, bytes([x]) + bytes(k))
    return v if params.reflected else (v << (32 - params.width)) & crc.M32


@pytest.mark.parametrize("params", [p for p, _ in CHECKS])
def test_tables_are_byte_plus_zero_bytes(params):
    tables = crc.slicing_tables(params, 4)
    for k in range(4):
        for x in (0, 1, 0x5A, 0x80, 0xFF):
            assert tables[k][x] == _ref_table_entry(params, x, k)


def test_reflect():
    assert crc.reflect(0x04C11DB7, 32) == 0xEDB88320
    assert crc.reflect(0x01, 8) == 0x80
