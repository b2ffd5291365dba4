# =============================================================================
# test_engine.py   host port, sequencer and latency rules of the model
# =============================================================================
import pytest

from bpe_model import crc, engine, isa
from bpe_model.isa import LaConfig, Lane, Step, TableConfig
from bpe_model.programs import crc as crc_program

OKAY = engine.OKAY
SLVERR = engine.SLVERR


def load(e, steps, configs=()):
    for layer, index, config in configs:
        for address, value in isa.config_writes(layer, index, config):
            assert e.host_write(address, value) == OKAY
    for address, value in isa.program_writes(steps):
        assert e.host_write(address, value) == OKAY


@pytest.mark.parametrize("lanes", [3, 4])
def test_id_and_unmapped(lanes):
    e = engine.Engine(lanes)
    assert e.host_read(isa.REG_ID) == (OKAY, 0x42500100 | lanes)
    assert e.host_write(isa.REG_ID, 0) == SLVERR
    assert e.host_write(isa.REG_CRC_FRAMES, 0) == SLVERR
    assert e.host_read(0x001C)[0] == SLVERR
    assert e.host_read(0x0FFC)[0] == SLVERR
    assert e.host_read(0x1400)[0] == SLVERR
    assert e.host_read(0x7000)[0] == SLVERR
    assert e.host_write(isa.REG_START_PC, 5, strobe=0x3) == SLVERR
    assert e.host_read(isa.REG_START_PC) == (OKAY, 0)
    lane3 = isa.table_address(isa.TABLE_T2, 3, 0)
    assert e.host_write(lane3, 1) == (SLVERR if lanes == 3 else OKAY)


def test_staging_register():
    e = engine.Engine(4)
    for i, part in enumerate((0x11111111, 0x22222222, 0x33333333)):
        assert e.host_write(isa.PAYLOAD_BASE + 16 * 5 + 4 * i, part) == OKAY
    assert e.payload[5] == 0
    assert e.host_write(isa.PAYLOAD_BASE + 16 * 5 + 12, 0x44444444) == OKAY
    assert e.payload[5] == 0x44444444333333332222222211111111
    assert e.host_read(isa.PAYLOAD_BASE + 16 * 5 + 8) == (OKAY, 0x33333333)


def test_running_rules():
    e = engine.Engine(4)
    load(e, [Step(loop=4)])
    e.host_write(isa.loop_count_address(0), 0xFFFF)
    assert e.host_write(isa.REG_CTRL, isa.CTRL_START) == OKAY
    e.run(10)
    assert e.host_read(isa.REG_STATUS)[1] & 1
    assert e.host_read(isa.PAYLOAD_BASE)[0] == SLVERR
    assert e.host_write(isa.RF_BASE, 1) == SLVERR
    assert e.host_write(isa.REG_START_PC, 1) == SLVERR
    assert e.host_write(isa.config_address(0, 0), 1) == SLVERR
    assert e.host_write(isa.REG_CTRL, isa.CTRL_CRC_CLEAR) == SLVERR
    assert e.host_write(isa.REG_CTRL, isa.CTRL_START) == OKAY
    assert e.host_write(isa.REG_CTRL, isa.CTRL_HALT) == OKAY
    e.run_until_halted(20)
    status = e.host_read(isa.REG_STATUS)[1]
    assert status & 3 == 2
    assert e.host_write(isa.REG_STATUS, isa.STATUS_DONE) == OKAY
    assert e.host_read(isa.REG_STATUS)[1] & 3 == 0


def test_issue_timing_repeat_and_loops():
    e = engine.Engine(4)
    steps = [Step(repeat=2), Step(), Step(loop=4), Step(loop=5), Step(halt=1)]
    load(e, steps)
    e.host_write(isa.loop_start_address(0), 1)
    e.host_write(isa.loop_count_address(0), 1)
    e.host_write(isa.loop_start_address(1), 0)
    e.host_write(isa.loop_count_address(1), 1)
    e.trace = []
    start = e.cycle
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    e.run_until_halted(200)
    cycles = [t - start for t, _ in e.trace]
    pcs = [pc for _, pc in e.trace]
    inner = [1, 2, 1, 2]
    body = [0, 0, 0] + inner + [3]
    assert pcs == body + body + [4]
    assert cycles[0] == 2
    assert cycles == list(range(2, 2 + len(pcs)))
    assert e.cycle - start == cycles[-1] + 4


def test_latency_two_read_is_flagged():
    e = engine.Engine(4)
    steps = [Step(pbop=isa.PB_READ), Step(we0=1, wa0=1, ws0=isa.WS_PBR), Step(halt=1)]
    load(e, steps)
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    with pytest.raises(engine.ProgramError):
        e.run_until_halted(50)
    e = engine.Engine(4)
    steps = [Step(pbop=isa.PB_READ), Step(), Step(we0=1, wa0=1, ws0=isa.WS_PBR), Step(halt=1)]
    load(e, steps)
    e.payload[0] = 0x1234
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    e.run_until_halted(50)
    assert e.rf[1] == 0x1234


def test_table_pass_reduction():
    e = engine.Engine(4)
    for lane in range(4):
        for entry in range(256):
            e.host_write(isa.table_address(isa.TABLE_T2, lane, entry), entry * 0x01010101 + lane)
    lanes = [Lane(xsel=i, rot=i, mask=0xF, dest=i) for i in range(4)]
    config = TableConfig(lanes=lanes, src=1, in_sel=isa.IN_RF, raddr=2, red=isa.RED_ZERO, colmode=1)
    e.rf[2] = int.from_bytes(bytes(range(16)), "little")
    load(e, [Step(t2_en=1, t2_col=1), Step(), Step(we0=1, wa0=3, ws0=isa.SRC_T2_E0), Step(halt=1)],
         [(isa.LAYER_T2, 0, config)])
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    e.run_until_halted(50)
    for i in range(4):
        x = 4 + i
        w = engine.rotl32(x * 0x01010101 + i, 8 * i)
        assert engine.word(e.rf[3], i) == w


def test_la_products_and_shift():
    e = engine.Engine(4)
    e.host_write(isa.REG_LA_POLY, 0x1D)
    e.run(10)
    e.rf[0] = engine.bcast(2)
    e.rf[1] = int.from_bytes(bytes(range(16)), "little")
    configs = [(isa.LAYER_LA, 0, LaConfig(in_sel=isa.IN_RF, raddr=0, op=isa.LA_PASS, cload=1)),
               (isa.LAYER_LA, 1, LaConfig(in_sel=isa.IN_RF, raddr=1, op=isa.LA_MULC)),
               (isa.LAYER_LA, 2, LaConfig(in_sel=isa.IN_OWN_E0, op=isa.LA_SUMB))]
    load(e, [Step(la_en=1, la_cfg=0), Step(la_en=1, la_cfg=1),
             Step(la_en=1, la_cfg=2, we0=1, wa0=4, ws0=isa.SRC_LA_E0), Step(halt=1)], configs)
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    e.run_until_halted(50)
    from bpe_model import gf
    products = [gf.mul(b, 2, 0x11D) for b in range(16)]
    acc = 0
    for p in products:
        acc ^= p
    assert e.la.o == engine.bcast(acc)
    assert e.rf[4] == int.from_bytes(bytes(products), "little")


@pytest.mark.parametrize("lanes", [3, 4])
def test_crc_rate_and_result_order(lanes):
    e = engine.Engine(lanes)
    program = crc_program.build(lanes, crc.CRC32)
    for address, value in program.table_writes() + program.writes():
        e.host_write(address, value)
    e.host_write(isa.REG_CTRL, isa.CTRL_START | isa.CTRL_CRC_STREAM)
    frames = [bytes(range(96)) * 1, bytes(range(48))]
    for frame in frames:
        for beat in crc_program.frame_beats(frame):
            e.send(*beat)
    e.run_until(lambda: len(e.outputs) == 2, 500)
    assert [b.data for b in e.outputs] == [crc.crc(crc.CRC32, f) for f in frames]
    assert all(b.keep == 0x000F and b.last == 1 for b in e.outputs)
    assert e.outputs[1].cycle - e.outputs[0].cycle == 48 // lanes


def test_halt_drops_waiting_step():
    e = engine.Engine(4)
    load(e, [Step(pbop=isa.PB_IN_REG), Step(halt=1)])
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    e.run(20)
    assert e.running
    e.host_write(isa.REG_CTRL, isa.CTRL_HALT)
    e.run_until_halted(20)
    assert e.issued == 0
