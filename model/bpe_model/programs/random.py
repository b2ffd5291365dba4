# =============================================================================
# random.py   random valid step programs
# =============================================================================
import random

from .. import engine, isa
from ..isa import Lane, LaConfig, LbConfig, Step, TableConfig
from . import Program

STEPS = 24
REGION = 192
REGION_WORDS = 16
LB_OPS = (isa.LB_PASS, isa.LB_XOR, isa.LB_AND, isa.LB_ADD32, isa.LB_XORO, isa.LB_NZMASK,
          isa.LB_SELK, isa.LB_LFSR_LOAD, isa.LB_FSM_LOAD, isa.LB_ZUC_F, isa.LB_ZUC_UPD,
          isa.LB_SNOW_F, isa.LB_SNOW_UPD, isa.LB_LFSR_READ)
PB_OPS = (isa.PB_NONE, isa.PB_NONE, isa.PB_READ, isa.PB_WRITE, isa.PB_IN_WRITE,
          isa.PB_OUT_READ, isa.PB_OUT_DIRECT, isa.PB_IN_REG)


def _table_config(rnd):
    lanes = [Lane(xsel=rnd.randrange(16), rot=rnd.randrange(4),
                  mask=rnd.choice((0, 0xF, rnd.randrange(16))), dest=rnd.randrange(4))
             for _ in range(4)]
    return TableConfig(lanes=lanes, src=rnd.randrange(2), in_sel=rnd.randrange(8),
                       raddr=rnd.randrange(8), red=rnd.randrange(4), commit=rnd.randrange(2),
                       colmode=rnd.randrange(2), kload=rnd.random() < 0.3,
                       bload=rnd.random() < 0.3, sload=rnd.random() < 0.2, xork=rnd.randrange(2))


def _la_config(rnd):
    return LaConfig(in_sel=rnd.randrange(8), raddr=rnd.randrange(8), op=rnd.randrange(16),
                    bsel=rnd.randrange(16), kload=rnd.random() < 0.3, cload=rnd.random() < 0.3,
                    bload=rnd.random() < 0.3, kxor=rnd.randrange(2),
                    bmask=rnd.choice((0xFFFF, rnd.randrange(1 << 16))))


def _lb_config(rnd):
    return LbConfig(in_sel=rnd.randrange(8), raddr=rnd.randrange(8), op=rnd.choice(LB_OPS),
                    quarter=rnd.randrange(4), init=rnd.randrange(2), kload=rnd.random() < 0.3,
                    bload=rnd.random() < 0.3)


def _step(rnd):
    step = Step()
    if rnd.random() < 0.5:
        step.t1_en, step.t1_cfg = 1, rnd.randrange(4)
    if rnd.random() < 0.5:
        step.la_en, step.la_cfg = 1, rnd.randrange(4)
    if rnd.random() < 0.5:
        step.t2_en, step.t2_cfg = 1, rnd.randrange(4)
        step.t2_col, step.t2_blk = rnd.randrange(4), rnd.randrange(2)
    if rnd.random() < 0.5:
        step.lb_en, step.lb_cfg = 1, rnd.randrange(4)
    if rnd.random() < 0.5:
        step.t3_en, step.t3_cfg = 1, rnd.randrange(4)
        step.t3_col, step.t3_blk = rnd.randrange(4), rnd.randrange(2)
    if rnd.random() < 0.4:
        step.we0, step.wa0, step.ws0 = 1, rnd.randrange(8), rnd.randrange(8)
    if rnd.random() < 0.4:
        step.we1, step.wa1, step.ws1 = 1, rnd.randrange(8), rnd.randrange(8)
    step.pbop = rnd.choice(PB_OPS)
    step.agu = rnd.randrange(4)
    step.ds = rnd.randrange(8)
    step.ra2 = rnd.randrange(8)
    step.last = rnd.randrange(2)
    if rnd.random() < 0.15:
        step.repeat = rnd.randrange(1, 3)
    return step


def _inputs_needed(steps):
    return sum(s.repeat + 1 for s in steps if s.pbop in (isa.PB_IN_WRITE, isa.PB_IN_REG))


def _simulate(program, inputs, base):
    e = base.copy() if base is not None else engine.Engine(program.lanes)
    e.outputs = []
    for layer in e.tables:
        layer.used = set()
    for address, value in program.table_writes() + program.writes():
        e.host_write(address, value)
    for data in inputs:
        e.send(data)
    e.host_write(isa.REG_CTRL, isa.CTRL_START)
    e.run_until_halted(5000)
    e.run_until(e.idle_output, 200)
    if e.input_beats or e.skid:
        raise engine.ProgramError("input beats left over")
    used = {(t, lane, index) for t, layer in enumerate(e.tables) for lane, index in layer.used}
    return e, used


def build(lanes, seed, steps=STEPS, base=None):
    """Random program, the table entries it reads and its input beats."""
    rnd = random.Random(seed)
    program = Program(lanes, "random")
    for table in range(3):
        for lane in range(lanes):
            program.table(table, lane, [rnd.getrandbits(32) for _ in range(256)])
    for index in range(4):
        program.config(isa.LAYER_T1, index, _table_config(rnd))
        program.config(isa.LAYER_LA, index, _la_config(rnd))
        program.config(isa.LAYER_T2, index, _table_config(rnd))
        program.config(isa.LAYER_LB, index, _lb_config(rnd))
        program.config(isa.LAYER_T3, index, _table_config(rnd))
    program.register(isa.REG_LA_POLY, rnd.randrange(256))
    perm = [rnd.randrange(16) for _ in range(16)]
    program.register(isa.REG_LA_PERM_LO, sum(p << (4 * i) for i, p in enumerate(perm[:8])))
    program.register(isa.REG_LA_PERM_HI, sum(p << (4 * i) for i, p in enumerate(perm[8:])))
    for agu in range(4):
        start = REGION + 4 * agu
        program.registers += isa.agu_writes(agu, start, start, start + rnd.randrange(1, 8),
                                            rnd.randrange(1, 3))
    for index in range(REGION_WORDS + 16):
        program.payload[REGION + index] = rnd.getrandbits(128)
    for index in range(8):
        program.rf[index] = rnd.getrandbits(128)
    inputs = []

    for _ in range(steps):
        for _attempt in range(40):
            candidate = _step(rnd)
            trial = program.steps + [candidate, Step(halt=1)]
            saved = program.steps
            program.steps = trial
            need = _inputs_needed(trial)
            trial_inputs = inputs + [rnd.getrandbits(128) for _ in range(need - len(inputs))]
            try:
                _simulate(program, trial_inputs, base)
            except engine.ProgramError:
                program.steps = saved
                continue
            program.steps = saved + [candidate]
            inputs = trial_inputs
            break
    program.steps.append(Step(halt=1))
    _, used = _simulate(program, inputs, base)

    program.readback = []
    for index in range(8):
        program.readback += [isa.RF_BASE + 16 * index + 4 * part for part in range(4)]
    for index in range(REGION, REGION + REGION_WORDS):
        program.readback.append(isa.PAYLOAD_BASE + 16 * index)
    return program, used, inputs


# -----------------------------------------------------------------------------
# SUMB and LFSR_READ readout
# -----------------------------------------------------------------------------

READOUT_WORDS = 8


def _byte_sum(value):
    total = 0
    for byte in engine.to_bytes(value):
        total ^= byte
    return total


def _both_values(values, width):
    full = (1 << width) - 1
    ones = zeros = 0
    for value in values:
        ones |= value
        zeros |= ~value & full
    return ones == full and zeros == full


def build_readout(lanes, seed):
    """SUMB of random register words and LFSR_READ of random quarters, every result sent out."""
    rnd = random.Random(seed)
    program = Program(lanes, "readout")

    # Words are drawn again until every bit of their byte sums takes both values.
    while True:
        words = [rnd.getrandbits(128) for _ in range(READOUT_WORDS)]
        if _both_values([_byte_sum(value) for value in words], 8):
            break

    # Every quarter takes a random value and then its complement.
    inputs = []
    for _quarter in range(4):
        value = rnd.getrandbits(128)
        inputs += [value, value ^ engine.M128]

    for index, value in enumerate(words):
        program.rf[index] = value
        program.config(isa.LAYER_LA, index, LaConfig(in_sel=isa.IN_RF, raddr=index, op=isa.LA_SUMB))
    for quarter in range(4):
        program.config(isa.LAYER_LB, quarter,
                       LbConfig(in_sel=isa.IN_SIR, op=isa.LB_LFSR_LOAD, quarter=quarter))
        program.config(isa.LAYER_LB, 4 + quarter, LbConfig(op=isa.LB_LFSR_READ, quarter=quarter))

    program.expected = []
    for index, value in enumerate(inputs):
        quarter = index // 2
        program.steps += [
            Step(pbop=isa.PB_IN_REG, la_en=1, la_cfg=index),
            Step(lb_en=1, lb_cfg=quarter, pbop=isa.PB_OUT_DIRECT, ds=isa.SRC_LA_E0),
            Step(lb_en=1, lb_cfg=4 + quarter),
            Step(pbop=isa.PB_OUT_DIRECT, ds=isa.SRC_LB_E0),
        ]
        program.expected += [engine.bcast(_byte_sum(words[index])), value]
    program.steps.append(Step(halt=1))
    program.readback = []
    return program, set(), inputs
