# =============================================================================
# stream.py   SNOW 3G and ZUC keystream programs
# =============================================================================
from .. import isa, snow3g, zuc
from ..isa import Lane, LbConfig, TableConfig
from . import Program, Schedule, concat, tables

M32 = 0xFFFFFFFF
ZERO_RF = 4
SCRATCH_RF = 6
INIT_CLOCKS = 32


def _lfsr_load(program, cells, fsm):
    """Cells into RF 0 to 3, FSM values into RF 4, and the load steps."""
    for q in range(4):
        value = 0
        for i in range(4):
            value |= (cells[4 * q + i] & M32) << (32 * i)
        program.rf[q] = value
    program.rf[ZERO_RF] = fsm
    steps = []
    for q in range(4):
        config = program.use(isa.LAYER_LB, LbConfig(in_sel=isa.IN_RF, raddr=q, op=isa.LB_LFSR_LOAD,
                                                    quarter=q))
        steps.append(isa.Step(lb_en=1, lb_cfg=config))
    config = program.use(isa.LAYER_LB, LbConfig(in_sel=isa.IN_RF, raddr=ZERO_RF, op=isa.LB_FSM_LOAD))
    steps.append(isa.Step(lb_en=1, lb_cfg=config))
    return steps


# -----------------------------------------------------------------------------
# ZUC
# -----------------------------------------------------------------------------

def zuc_sbox_passes(lanes):
    """T3 passes that put S(U) in column 0 and S(V) in column 1."""
    def lane(byte, word):
        return Lane(xsel=4 * word + byte, rot=0, mask=1 << byte, dest=word - 1)
    common = dict(src=1, in_sel=isa.IN_PRED_E0, colmode=1)
    if lanes == 4:
        return [TableConfig(lanes=[lane(i, 1) for i in range(4)], red=isa.RED_ZERO, **common),
                TableConfig(lanes=[lane(i, 2) for i in range(4)], red=isa.RED_ZERO, **common)]
    return [TableConfig(lanes=[lane(i, 1) for i in range(3)] + [Lane()], red=isa.RED_ZERO, **common),
            TableConfig(lanes=[lane(i, 2) for i in range(3)] + [Lane()], red=isa.RED_ZERO, **common),
            TableConfig(lanes=[lane(3, 1), lane(3, 2), Lane(), Lane()], red=isa.RED_R, **common)]


def zuc_program(lanes, key, iv, words):
    program = Program(lanes, "zuc")
    for lane in range(lanes):
        program.table(isa.TABLE_T3, lane, tables.ZUC_SBOX)
    cells = [(key[i] << 23) | (zuc.D[i] << 8) | iv[i] for i in range(16)]
    load = _lfsr_load(program, cells, 0)

    f = program.use(isa.LAYER_LB, LbConfig(op=isa.LB_ZUC_F))
    update_init = program.use(isa.LAYER_LB, LbConfig(in_sel=isa.IN_SUCC_E0, op=isa.LB_ZUC_UPD, init=1))
    update = program.use(isa.LAYER_LB, LbConfig(in_sel=isa.IN_SUCC_E0, op=isa.LB_ZUC_UPD))
    passes = [program.use(isa.LAYER_T3, c) for c in zuc_sbox_passes(lanes)]

    def round_schedule(update_config, output, loop):
        schedule = Schedule()
        schedule.at(0, lb_en=1, lb_cfg=f)
        for i, config in enumerate(passes):
            schedule.at(1 + i, t3_en=1, t3_cfg=config)
        if output:
            schedule.at(1, pbop=isa.PB_OUT_DIRECT, ds=isa.SRC_LB_E0, last=1)
        ready = len(passes) + 2
        schedule.at(ready, lb_en=1, lb_cfg=update_config)
        schedule.at(ready + 1, loop=loop)
        return schedule

    init = round_schedule(update_init, False, 4)
    discard = round_schedule(update, False, 0)
    keystream = round_schedule(update, True, 5)
    starts = concat(program, load, init, discard, keystream, [isa.Step(halt=1)])
    program.loop(0, starts[1], INIT_CLOCKS - 1)
    program.loop(1, starts[3], words - 1)
    program.expected = zuc.keystream(key, iv, words)
    return program


# -----------------------------------------------------------------------------
# SNOW 3G
# -----------------------------------------------------------------------------

def snow_initial_cells(key, iv):
    k0, k1, k2, k3 = key
    one = M32
    return [k0 ^ one, k1 ^ one, k2 ^ one, k3 ^ one, k0, k1, k2, k3,
            k0 ^ one, k1 ^ one ^ iv[3], k2 ^ one ^ iv[2], k3 ^ one,
            k0 ^ iv[1], k1, k2, k3 ^ iv[0]]


def snow_t3_passes(lanes):
    """S1(R1) in column 0 and S2(R2) in column 1, byte by byte; at LANES 4
    MULalpha and DIValpha also land in columns 2 and 3 in the first pass."""
    configs = []
    for k in range(4):
        lane_list = [Lane(xsel=4 + k, rot=k, mask=0xF, dest=0),
                     Lane(xsel=8 + k, rot=k, mask=0xF, dest=1)]
        if lanes == 4 and k == 0:
            lane_list += [Lane(xsel=15, mask=0xF, dest=2), Lane(xsel=12, mask=0xF, dest=3)]
        lane_list += [Lane()] * (4 - len(lane_list))
        configs.append(TableConfig(lanes=lane_list, src=1, in_sel=isa.IN_PRED_E0, colmode=1,
                                   red=isa.RED_ZERO if k == 0 else isa.RED_R))
    return configs


def snow_program(lanes, key, iv, words):
    """LANES 4 looks everything up in T3. At LANES 3 T3 holds S1 and S2 only,
    and T2 adds MULalpha and DIValpha to them with K as the base."""
    program = Program(lanes, "snow3g")
    t3_tables = [tables.SNOW_S1, tables.SNOW_S2, tables.SNOW_MUL_ALPHA, tables.SNOW_DIV_ALPHA]
    for lane in range(lanes):
        program.table(isa.TABLE_T3, lane, t3_tables[lane])
    load = _lfsr_load(program, snow_initial_cells(key, iv), 0)

    f = program.use(isa.LAYER_LB, LbConfig(op=isa.LB_SNOW_F))
    source = isa.IN_SUCC_E0 if lanes == 4 else isa.IN_PRED_E0
    update_init = program.use(isa.LAYER_LB, LbConfig(in_sel=source, op=isa.LB_SNOW_UPD, init=1))
    update = program.use(isa.LAYER_LB, LbConfig(in_sel=source, op=isa.LB_SNOW_UPD))
    passes = [program.use(isa.LAYER_T3, c) for c in snow_t3_passes(lanes)]

    prologue = Schedule()
    if lanes == 3:
        alpha = (tables.SNOW_MUL_ALPHA, tables.SNOW_DIV_ALPHA, tables.SNOW_MUL_ALPHA)
        for lane in range(3):
            program.table(isa.TABLE_T2, lane, alpha[lane])
        # T3 columns 2 and 3 are cleared once from lane 2, which reads entry 0 of
        # MULalpha (zero), and stay zero
        clear = [program.use(isa.LAYER_T3, TableConfig(
            lanes=[Lane(), Lane(), Lane(xsel=0, mask=0xF, dest=d), Lane()], src=1,
            in_sel=isa.IN_RF, raddr=ZERO_RF, colmode=1)) for d in (2, 3)]
        prologue.at(0, t3_en=1, t3_cfg=clear[0])
        prologue.at(1, t3_en=1, t3_cfg=clear[1])
        sload = program.use(isa.LAYER_T2, TableConfig(sload=1, in_sel=isa.IN_SUCC_E0))
        combine_a = program.use(isa.LAYER_T2, TableConfig(
            lanes=[Lane(xsel=15, mask=0xF, dest=2), Lane(xsel=12, mask=0xF, dest=3),
                   Lane(xsel=13, mask=0xF, dest=0), Lane()],
            in_sel=isa.IN_RF, raddr=SCRATCH_RF, kload=1, red=isa.RED_K, colmode=1))
        combine_b = program.use(isa.LAYER_T2, TableConfig(
            lanes=[Lane(), Lane(), Lane(xsel=13, mask=0xF, dest=1), Lane()],
            red=isa.RED_K, colmode=1))

    def clock_schedule(update_config, output, loop):
        schedule = Schedule()
        schedule.at(0, lb_en=1, lb_cfg=f)
        for i, config in enumerate(passes):
            schedule.at(1 + i, t3_en=1, t3_cfg=config)
        if output:
            schedule.at(1, pbop=isa.PB_OUT_DIRECT, ds=isa.SRC_LB_E0, last=1)
        ready = len(passes) + 2
        if lanes == 3:
            schedule.at(1, t2_en=1, t2_cfg=sload)
            schedule.at(ready, we0=1, wa0=SCRATCH_RF, ws0=isa.SRC_T3_E0)
            schedule.at(ready + 1, t2_en=1, t2_cfg=combine_a)
            schedule.at(ready + 2, t2_en=1, t2_cfg=combine_b)
            ready += 4
        schedule.at(ready, lb_en=1, lb_cfg=update_config)
        schedule.at(ready + 1, loop=loop)
        return schedule

    init = clock_schedule(update_init, False, 4)
    discard = clock_schedule(update, False, 0)
    keystream = clock_schedule(update, True, 5)
    starts = concat(program, load, prologue, init, discard, keystream, [isa.Step(halt=1)])
    program.loop(0, starts[2], INIT_CLOCKS - 1)
    program.loop(1, starts[4], words - 1)
    program.expected = snow3g.keystream(key, iv, words)
    return program


def keystream_words(beats):
    return [b.data & M32 for b in beats]
