# =============================================================================
# crc.py   CRC on T1 from the input stream
# =============================================================================
from .. import crc, isa
from . import Program


def crc_ctrl(params):
    return (1 if params.reflected else 0) | (((params.width // 8) - 1) << 1)


def lane_tables(params, lanes):
    """Lane j holds the slice table of LANES-1-j trailing zero bytes."""
    tables = crc.slicing_tables(params, lanes)
    return [tables[lanes - 1 - j] for j in range(lanes)]


def setup(program, params):
    for lane, words in enumerate(lane_tables(params, program.lanes)):
        program.table(isa.TABLE_T1, lane, words)
    program.register(isa.REG_CRC_CTRL, crc_ctrl(params))
    program.register(isa.REG_CRC_INIT, crc.init_register(params))
    program.register(isa.REG_CRC_XOROUT, params.xorout)


def crc_config():
    return isa.TableConfig(crc=1)


def build(lanes, params, config_index=0):
    """One T1 step looping until a host halt."""
    program = Program(lanes, "crc")
    setup(program, params)
    program.config(isa.LAYER_T1, config_index, crc_config())
    program.add(isa.Step(t1_en=1, t1_cfg=config_index, loop=4, comment="crc group"))
    program.loop(0, 0, 0xFFFF)
    return program


def frame_beats(data):
    """Input beats of one frame: (data, keep, last)."""
    beats = []
    for pos in range(0, len(data), 16):
        chunk = data[pos:pos + 16]
        last = pos + 16 >= len(data)
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), keep, 1 if last else 0))
    return beats
