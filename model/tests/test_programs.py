# =============================================================================
# test_programs.py   engine programs against the algorithm package
# =============================================================================
import random

import pytest

from bpe_model import aes, crc, engine, isa
from bpe_model.programs import aes as aes_program
from bpe_model.programs import crc as crc_program
from bpe_model.programs import random as random_program
from bpe_model.programs import workload as workload_program


def run(program, lanes, inputs=(), crc_stream=False, ready=None):
    e = engine.Engine(lanes)
    for address, value in program.table_writes() + program.writes():
        assert e.host_write(address, value) == engine.OKAY
    for beat in inputs:
        e.send(*beat)
    e.output_ready = ready
    control = isa.CTRL_START | (isa.CTRL_CRC_STREAM if crc_stream else 0)
    assert e.host_write(isa.REG_CTRL, control) == engine.OKAY
    return e


KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
IV = bytes.fromhex("000102030405060708090a0b0c0d0e0f")


def blocks(seed, count):
    rnd = random.Random(seed)
    return [bytes(rnd.randrange(256) for _ in range(16)) for _ in range(count)]


@pytest.mark.parametrize("lanes", [3, 4])
@pytest.mark.parametrize("params", [crc.CRC8, crc.CRC16_ARC, crc.CRC16_CCITT_FALSE,
                                    crc.CRC24_OPENPGP, crc.CRC32, crc.CRC32C])
def test_crc(lanes, params):
    rnd = random.Random(params.width)
    frames = [bytes(rnd.randrange(256) for _ in range(n)) for n in (1, 3, 15, 16, 17, 40, 77)]
    beats = [b for f in frames for b in crc_program.frame_beats(f)]
    e = run(crc_program.build(lanes, params), lanes, beats, crc_stream=True,
            ready=lambda t: t % 3 != 0)
    gaps = random.Random(3)
    e.input_valid = lambda t: gaps.random() < 0.7
    e.run_until(lambda: len(e.outputs) == len(frames), 5000)
    assert [b.data for b in e.outputs] == [crc.crc(params, f) for f in frames]


@pytest.mark.parametrize("lanes", [3, 4])
def test_aes_ctr(lanes):
    counters = blocks(1, 4)
    plain = blocks(2, 4)
    program = aes_program.ctr(lanes, KEY, counters, plain)
    e = run(program, lanes, ready=lambda t: t % 2 == 0)
    e.run_until_halted()
    e.run_until(e.idle_output, 100)
    got = [b.data.to_bytes(16, "little") for b in e.outputs]
    assert got == [aes.ctr_crypt(KEY, c, p) for c, p in zip(counters, plain)]


@pytest.mark.parametrize("lanes", [3, 4])
def test_aes_cbc(lanes):
    plain = blocks(3, 4)
    program = aes_program.cbc_encrypt(lanes, KEY, IV, plain)
    e = run(program, lanes)
    e.run_until_halted()
    e.run_until(e.idle_output, 100)
    cipher = [b.data.to_bytes(16, "little") for b in e.outputs]
    assert b"".join(cipher) == aes.cbc_encrypt(KEY, IV, b"".join(plain))
    program = aes_program.cbc_decrypt(lanes, KEY, IV, cipher)
    e = run(program, lanes)
    e.run_until_halted()
    e.run_until(e.idle_output, 100)
    assert [b.data.to_bytes(16, "little") for b in e.outputs] == plain


@pytest.mark.parametrize("lanes", [3, 4])
def test_workload_short(lanes):
    program = workload_program.build(lanes, pairs=6)
    frames = workload_program.frames(2)
    beats = [b for f in frames for b in crc_program.frame_beats(f)]
    e = run(program, lanes, beats, crc_stream=True)
    e.run_until_halted()
    assert [b.data for b in e.outputs] == [crc.crc(crc.CRC32, f) for f in frames]
    assert e.outputs[1].cycle - e.outputs[0].cycle == workload_program.FRAME_BYTES // lanes
    for slot, expected in zip(program.out_slots[:6], program.ring):
        assert e.payload[slot] == int.from_bytes(expected, "little")


@pytest.mark.parametrize("lanes", [3, 4])
def test_random_programs_run(lanes):
    program, used, inputs = random_program.build(lanes, seed=7, steps=12)
    assert program.steps[-1].halt
    assert used


@pytest.mark.parametrize("lanes", [3, 4])
def test_readout_bits(lanes):
    program, _, inputs = random_program.build_readout(lanes, seed=5)
    e = run(program, lanes, [(value,) for value in inputs], ready=lambda t: t % 2 == 0)
    e.run_until_halted()
    e.run_until(e.idle_output, 100)
    results = [b.data for b in e.outputs]
    assert results == program.expected
    sums = results[0::2]
    assert all(s == engine.bcast(s & 0xFF) for s in sums)
    assert random_program._both_values([s & 0xFF for s in sums], 8)
    quarters = results[1::2]
    assert quarters == inputs
    for quarter in range(4):
        assert random_program._both_values(quarters[2 * quarter:2 * quarter + 2], 128)


@pytest.mark.parametrize("lanes", [3, 4])
def test_zuc_and_snow3g(lanes):
    from bpe_model.programs import stream
    program = stream.zuc_program(lanes, bytes(16), bytes(16), 3)
    e = run(program, lanes)
    e.run_until_halted()
    e.run_until(e.idle_output, 100)
    assert stream.keystream_words(e.outputs) == [0x27BEDE74, 0x018082DA, program.expected[2]]
    key = [0x2BD6459F, 0x82C5B300, 0x952C4910, 0x4881FF48]
    iv = [0xEA024714, 0xAD5C4D84, 0xDF1F9B25, 0x1C0BF45F]
    program = stream.snow_program(lanes, key, iv, 3)
    e = run(program, lanes, ready=lambda t: t % 3 == 0)
    e.run_until_halted()
    e.run_until(e.idle_output, 100)
    assert stream.keystream_words(e.outputs) == [0xABEE9704, 0x7AC31373, program.expected[2]]
