# =============================================================================
# test_isa.py   step word and configuration encoders
# =============================================================================
import random

import pytest

from bpe_model import isa
from bpe_model.isa import Lane, LaConfig, LbConfig, Step, TableConfig


@pytest.mark.parametrize("name,lsb,width", [
    ("halt", 63, 1), ("loop", 60, 3), ("repeat", 54, 6), ("t1_en", 53, 1), ("t1_cfg", 50, 3),
    ("la_en", 49, 1), ("la_cfg", 46, 3), ("t2_en", 45, 1), ("t2_cfg", 42, 3), ("t2_col", 40, 2),
    ("t2_blk", 39, 1), ("lb_en", 38, 1), ("lb_cfg", 35, 3), ("t3_en", 34, 1), ("t3_cfg", 31, 3),
    ("t3_col", 29, 2), ("t3_blk", 28, 1), ("we0", 27, 1), ("wa0", 24, 3), ("ws0", 21, 3),
    ("we1", 20, 1), ("wa1", 17, 3), ("ws1", 14, 3), ("pbop", 11, 3), ("agu", 9, 2),
    ("ds", 6, 3), ("ra2", 3, 3), ("last", 2, 1),
])
def test_step_field_positions(name, lsb, width):
    top = (1 << width) - 1
    assert int(Step(**{name: top})) == top << lsb
    assert int(Step(**{name: 1})) == 1 << lsb


def test_step_reserved_bits_stay_zero():
    rnd = random.Random(1)
    for _ in range(200):
        word = rnd.getrandbits(64) & ~0x3
        assert int(Step.decode(word)) == word


def test_table_config_layout():
    config = TableConfig(lanes=[Lane(xsel=15, rot=3, mask=0xF, dest=3)] + [Lane()] * 3)
    assert int(config) == 0xFFF
    config = TableConfig(lanes=[Lane()] * 3 + [Lane(xsel=1)])
    assert int(config) == 1 << 36
    for name, bit in (("src", 48), ("crc", 49), ("commit", 58), ("colmode", 59), ("kload", 60),
                      ("bload", 61), ("sload", 62), ("xork", 63)):
        assert int(TableConfig(**{name: 1})) == 1 << bit
    assert int(TableConfig(in_sel=7)) == 7 << 50
    assert int(TableConfig(raddr=7)) == 7 << 53
    assert int(TableConfig(red=3)) == 3 << 56


def test_table_config_round_trip():
    rnd = random.Random(2)
    for _ in range(200):
        word = rnd.getrandbits(64)
        assert int(TableConfig.decode(word)) == word


def test_aes_middle_round_example():
    """xsel 0, 5, 10, 15, rot i, mask 0xF, dest 0, red K, commit"""
    lanes = [Lane(xsel=5 * i % 16, rot=i, mask=0xF) for i in range(4)]
    word = int(TableConfig(lanes=lanes, red=isa.RED_K, commit=1))
    for i in range(4):
        field = (word >> (12 * i)) & 0xFFF
        assert field & 0xF == 5 * i % 16
        assert (field >> 4) & 3 == i
        assert (field >> 6) & 0xF == 0xF
        assert field >> 10 == 0
    assert (word >> 56) & 3 == 1
    assert (word >> 58) & 1 == 1


def test_logic_config_layouts():
    assert int(LaConfig(bmask=0)) == 0
    assert int(LaConfig(op=15, bmask=0)) == 15 << 6
    assert int(LaConfig(bsel=15, bmask=0)) == 15 << 10
    assert int(LaConfig(kxor=1, bmask=0)) == 1 << 17
    assert int(LaConfig()) == 0xFFFF << 18
    assert int(LbConfig(op=15)) == 15 << 6
    assert int(LbConfig(quarter=3)) == 3 << 10
    assert int(LbConfig(init=1, kload=1, bload=1)) == 7 << 12


def test_field_overflow_is_refused():
    with pytest.raises(ValueError):
        int(Step(repeat=64))
    with pytest.raises(ValueError):
        int(TableConfig(lanes=[Lane(xsel=16)]))


def test_addresses():
    assert isa.table_address(isa.TABLE_T3, 3, 255) == 0x6FFC
    assert isa.config_address(isa.LAYER_T3, 7) == 0x0238
    assert isa.agu_address(3, 3) == 0x009C
    assert isa.loop_count_address(3) == 0x005C
