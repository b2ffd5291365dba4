# =============================================================================
# test_programs_rs.py   RS decoding program against the algorithm package
# =============================================================================
import random

import pytest

from bpe_model import engine, isa, rs
from bpe_model.programs import aes as aes_program
from bpe_model.programs import rs as rs_program
from bpe_model.programs import workload as workload_program


def received(seed, errors, fixed=()):
    rnd = random.Random(seed)
    word = bytearray(rs.encode(bytes(rnd.randrange(256) for _ in range(rs.K))))
    others = [p for p in range(rs.N) if p not in fixed]
    for position in list(fixed) + rnd.sample(others, errors - len(fixed)):
        word[position] ^= rnd.randrange(1, 256)
    return bytes(word)


@pytest.fixture(scope="module", params=[3, 4])
def decoder(request):
    lanes = request.param
    return rs_program.Decoder(lanes), engine.Engine(lanes)


def test_runs_fit(decoder):
    programs, _ = decoder
    assert sum(len(run.steps) for run in programs.runs) <= 128
    for run in programs.runs:
        assert run.steps[-1].halt
        for layer in range(5):
            assert len([1 for (l, _) in run.configs if l == layer]) <= 8
        loops = [s for s in run.steps if s.loop]
        assert len({s.loop for s in loops}) <= 4


def test_counter_table():
    for k in range(-17, 18):
        entry = rs_program.COUNTER[k & 0xFF]
        assert entry & 0xFF == (1 if k >= 0 else 0)
        assert (entry >> 8) & 0xFF == (k + 1) & 0xFF
        assert (entry >> 16) & 0xFF == (-k - 1) & 0xFF
        if k % 2 == 0:
            assert entry >> 24 == ((16 - k) // 2) & 0xFF


@pytest.mark.parametrize("errors, fixed", [
    (0, ()), (1, (0,)), (1, (254,)), (2, (15, 16)), (3, ()), (5, (239, 240)), (6, ()), (7, ()),
    (8, (0, 1, 253, 254)), (8, ()),
])
def test_corrects_up_to_eight(decoder, errors, fixed):
    programs, model = decoder
    word = received(100 + errors + len(fixed), errors, fixed)
    corrected, status = rs_program.decode(model, programs, word)
    expected_word, expected_status = rs_program.expected(word)
    assert corrected == expected_word
    assert status == expected_status == errors << 32
    assert not any(rs.syndromes(corrected))


@pytest.mark.parametrize("errors", [9, 10, 16, 40])
def test_flags_failure(decoder, errors):
    programs, model = decoder
    word = received(200 + errors, errors)
    assert rs.decode(word)[2]
    corrected, status = rs_program.decode(model, programs, word)
    assert (corrected, status) == (word, rs_program.status_value(True, 0))


def test_random_words(decoder):
    programs, model = decoder
    rnd = random.Random(programs.lanes)
    for trial in range(12):
        word = received(rnd.randrange(1 << 30), rnd.randrange(13))
        assert rs_program.decode(model, programs, word) == rs_program.expected(word)


def test_constant_cycles(decoder):
    programs, model = decoder
    cycles = []
    for errors in (0, 8, 9):
        start = model.cycle
        rs_program.decode(model, programs, received(errors, errors))
        cycles.append(model.cycle - start)
    assert len(set(cycles)) == 1


def test_payload_layout():
    words = rs_program.constants()
    written = {rs_program.ODD_TERMS, rs_program.EVALUATOR, rs_program.LOCATOR, rs_program.LOW_HALF,
               rs_program.STATUS}
    assert not written & set(words)
    assert all(rs_program.ERRORS + 16 <= address < 256 for address in words)
    assert rs_program.codeword_bytes(rs_program.codeword_words(bytes(range(255)))) == bytes(range(255))
    assert isa.PAYLOAD_BASE + 16 * rs_program.STATUS < 0x3000


@pytest.mark.parametrize("lanes", [3, 4])
def test_workload_rs(lanes):
    program = workload_program.build(lanes, pairs=3)
    model = engine.Engine(lanes)
    for address, value in program.table_writes() + program.writes():
        model.host_write(address, value)
    model.host_write(isa.REG_CTRL, isa.CTRL_START)
    model.run_until_halted()
    syndromes, lookups = program.rs_expected
    assert len(program.rs_stream) == 27 * 2 * aes_program.round_length(lanes)
    assert model.rf[workload_program.RF_POWERS] == syndromes
    assert model.rf[workload_program.RF_ZERO] == lookups
    assert set(program.rs_stream) <= set(program.rs_entries)
    for slot, expected in zip(program.out_slots[:6], program.ring):
        assert model.payload[slot] == int.from_bytes(expected, "little")


def test_workload_stream_syndromes():
    word = workload_program.rs_word(11)
    stream = (word + b"\0") * 3
    syndromes = rs.syndromes(stream)
    received = rs.syndromes(word)
    # three copies of (word, 0): each copy is the word shifted by one place
    folded = [rs.mul(rs.mul(received[i], rs.alpha_pow(i)), 1 ^ rs.alpha_pow(i) ^ rs.alpha_pow(2 * i))
              for i in range(16)]
    assert syndromes == folded
