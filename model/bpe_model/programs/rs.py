# =============================================================================
# rs.py   RS(255,239) decoding program in four runs
# =============================================================================
from .. import isa, rs
from ..isa import Lane, LaConfig, LbConfig, TableConfig
from . import Program, Schedule, concat, tables

M32 = 0xFFFFFFFF

# -----------------------------------------------------------------------------
# Payload buffer layout
# -----------------------------------------------------------------------------

CODEWORD = 0
ERRORS = 16
ODD_MASK = 32
HIGH_MASK = 33
ODD_TERMS = 34
EVALUATOR = 35
LOCATOR = 36
SYNDROME_POWERS = 37
UNIT_7 = 38
ONES = 39
ZERO = 40
LOW_HALF = 41
ZERO_AFTER_LOW = 42
POINTS = 43
WEIGHTS_LOW = 59
WEIGHTS_HIGH = 60
COUNT_MASK = 61
FAILED = 62
STATUS = 63

# Register file. Entries 6 and 7 are scratch, named for their use in each run.
RF_HIGH = 0
RF_SYNDROMES = 1
RF_THETA_HIGH = 2
RF_THETA_LOW = 3
RF_GAMMA = 4
RF_ZERO = 5
RF_SHIFTED = 6
RF_POINT = 6
RF_SCRATCH = 7


def unit(byte):
    return 1 << (8 * byte)


def vector(values):
    return int.from_bytes(bytes(values), "little")


def bcast(byte):
    return vector([byte] * 16)


def constants():
    """Fixed payload words; the run programs write the others."""
    points = []
    for w in range(16):
        row = [rs.alpha_pow(16 * w + b + 1) for b in range(16)]
        if w == 15:
            # Byte 255 is padding. Its point is 0, which is never a root,
            # because the locator's constant term is a product of gammas.
            row[15] = 0
        points.append(vector(row))
    words = {
        ODD_MASK: vector([1, 0] * 4 + [0] * 8),
        HIGH_MASK: vector([0] * 8 + [1] * 8),
        SYNDROME_POWERS: vector([rs.alpha_pow(15 - j) for j in range(16)]),
        UNIT_7: unit(7),
        ONES: bcast(1),
        ZERO: 0,
        ZERO_AFTER_LOW: 0,
        WEIGHTS_LOW: vector([1 << j for j in range(8)] + [0] * 8),
        WEIGHTS_HIGH: vector([0] * 8 + [1 << j for j in range(8)]),
        COUNT_MASK: M32 << 32,
        FAILED: 1,
    }
    for w, value in enumerate(points):
        words[POINTS + w] = value
    return words


def codeword_words(word):
    """Payload words of a 255-byte received word, byte 255 zero."""
    data = bytes(word) + b"\0"
    return [int.from_bytes(data[16 * w:16 * w + 16], "little") for w in range(16)]


def codeword_bytes(words):
    data = b"".join(w.to_bytes(16, "little") for w in words)
    return data[:255]


def status_value(failed, count):
    return 1 if failed else count << 32


def expected(word):
    """Corrected word and status word from the algorithm package."""
    corrected, count, failed = rs.decode(bytes(word))
    return corrected, status_value(failed, count)


# -----------------------------------------------------------------------------
# Key equation counter table on T2
# -----------------------------------------------------------------------------

def counter_entry(x):
    """Counter k as a signed byte: k >= 0, k + 1, -k - 1 and (16 - k) / 2."""
    k = x - 256 if x >= 128 else x
    sign = 1 if k >= 0 else 0
    return sign | ((x + 1) & 0xFF) << 8 | ((~x) & 0xFF) << 16 | (((16 - k) // 2) & 0xFF) << 24


COUNTER = [counter_entry(x) for x in range(256)]
COUNTER_ENTRIES = [k & 0xFF for k in range(-16, 17)]


def table_entries(lanes):
    """Entries each run reads: all of T3, the counter range of T2."""
    entries = set()
    for lane in range(lanes):
        entries |= {(isa.TABLE_T3, lane, e) for e in range(256)}
        entries |= {(isa.TABLE_T2, lane, e) for e in COUNTER_ENTRIES}
    return entries


# -----------------------------------------------------------------------------
# Configuration shorthands
# -----------------------------------------------------------------------------

def la(program, **fields):
    return program.use(isa.LAYER_LA, LaConfig(**fields))


def lb(program, **fields):
    return program.use(isa.LAYER_LB, LbConfig(**fields))


def t1_load(program, **fields):
    return program.use(isa.LAYER_T1, TableConfig(bload=1, **fields))


def t2(program, **fields):
    return program.use(isa.LAYER_T2, TableConfig(**fields))


def read(agu):
    return {"pbop": isa.PB_READ, "agu": agu}


def write(agu, ds):
    return {"pbop": isa.PB_WRITE, "agu": agu, "ds": ds}


def rf_write(port, address, source):
    if port == 0:
        return {"we0": 1, "wa0": address, "ws0": source}
    return {"we1": 1, "wa1": address, "ws1": source}


def new_run(lanes, name, base):
    program = Program(lanes, name)
    program.base = base
    return program


# -----------------------------------------------------------------------------
# Run 1: syndromes
# -----------------------------------------------------------------------------

def syndromes(lanes, base=0):
    """Horner over the 255 bytes with C = alpha^(15-j) in lane j, so that
    byte j of O ends as syndrome 15-j."""
    program = new_run(lanes, "rs_syndromes", base)
    program.register(isa.REG_LA_POLY, rs.POLY & 0xFF)
    program.register(isa.REG_LA_PERM_LO, M32)
    program.register(isa.REG_LA_PERM_HI, M32)
    program.registers += isa.ring_writes(0, CODEWORD, 16)
    program.registers += isa.ring_writes(1, SYNDROME_POWERS, 1)

    powers = la(program, in_sel=isa.IN_PBR, cload=1, bmask=0)
    clear = la(program, in_sel=isa.IN_OWN_E0, op=isa.LA_XORO)
    first = la(program, in_sel=isa.IN_PBR, bload=1, bmask=0)
    step = la(program, op=isa.LA_MACB)
    reload = la(program, in_sel=isa.IN_PBR, op=isa.LA_MACB, bload=1)

    prologue = Schedule()
    prologue.at(0, **read(1))
    prologue.at(1, la_en=1, la_cfg=clear)
    prologue.at(2, la_en=1, la_cfg=powers, **read(0))
    prologue.at(4, la_en=1, la_cfg=first)

    # words 0 to 14, each loading the next word on its last byte
    body = Schedule()
    body.at(0, la_en=1, la_cfg=step, **read(0))
    body.at(1, la_en=1, la_cfg=step, repeat=13)
    body.at(2, la_en=1, la_cfg=reload, loop=4)

    epilogue = Schedule()
    epilogue.at(0, la_en=1, la_cfg=step, repeat=14)
    epilogue.at(1, **rf_write(0, RF_HIGH, isa.SRC_LA_E0), **rf_write(1, RF_THETA_HIGH, isa.SRC_LA_E0))
    epilogue.at(2, halt=1, **rf_write(0, RF_SYNDROMES, isa.SRC_LA_E0))

    _, body_start, _ = concat(program, prologue, body, epilogue)
    program.loop(0, body_start, 14)
    return program


# -----------------------------------------------------------------------------
# Run 2: key equation
# -----------------------------------------------------------------------------

def counter_passes():
    """Pass A puts k + 1 in byte 0, L in byte 4 and (k >= 0) in byte 15 of
    R0; pass B puts -k - 1 in byte 0 of R1."""
    common = dict(src=1, in_sel=isa.IN_SUCC_E0, red=isa.RED_ZERO, colmode=1)
    first = TableConfig(lanes=[Lane(xsel=0, rot=3, mask=8, dest=3), Lane(xsel=0, rot=3, mask=1, dest=0),
                               Lane(xsel=0, rot=1, mask=1, dest=1), Lane()], **common)
    second = TableConfig(lanes=[Lane(xsel=0, rot=2, mask=1, dest=0), Lane(), Lane(), Lane()], **common)
    return first, second


def key_equation(lanes, base=0):
    """Reformulated inversionless Berlekamp-Massey algorithm (RiBM) of
    "High-speed architectures for Reed-Solomon decoders", IEEE Transactions
    on VLSI Systems, 2001. Byte q of a 32-byte array holds delta(31-q), so
    the high word starts as the reversed syndromes and delta(0) sits in
    byte 15. LA takes its operands from T1.B and LB from T2.B, because eight
    configurations per layer cannot name every register file entry."""
    program = new_run(lanes, "rs_key_equation", base)
    for lane in range(lanes):
        program.table(isa.TABLE_T2, lane, COUNTER)
    program.registers += isa.ring_writes(0, UNIT_7, 3)
    program.registers += isa.ring_writes(1, LOW_HALF, 2)
    program.registers += isa.ring_writes(2, LOCATOR, 1)
    program.registers += isa.ring_writes(3, LOW_HALF, 1)

    # LA
    head = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_PERM, kload=1, bload=1)
    sign = la(program, in_sel=isa.IN_SUCC_E0, op=isa.LA_SCALE, bsel=15)
    spread = la(program, in_sel=isa.IN_OWN_E0, op=isa.LA_PERM)
    scale = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_SCALE, bsel=15)
    shift = la(program, in_sel=isa.IN_PBR, op=isa.LA_SHR, bsel=15)
    combine = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_MACC)
    load_b = la(program, in_sel=isa.IN_PRED_E2, bload=1, bmask=0)
    load_c = la(program, in_sel=isa.IN_PRED_E2, cload=1, bmask=0)

    # T1.B feeds LA
    t1_high = t1_load(program, in_sel=isa.IN_RF, raddr=RF_HIGH)
    t1_theta_high = t1_load(program, in_sel=isa.IN_RF, raddr=RF_THETA_HIGH)
    t1_theta_low = t1_load(program, in_sel=isa.IN_RF, raddr=RF_THETA_LOW)
    t1_gamma = t1_load(program, in_sel=isa.IN_RF, raddr=RF_GAMMA)
    t1_la = t1_load(program, in_sel=isa.IN_SUCC_E0)
    t1_pbr = t1_load(program, in_sel=isa.IN_PBR)

    # T2.B feeds LB, T2 passes keep the counter
    t2_theta_high = t2(program, bload=1, in_sel=isa.IN_RF, raddr=RF_THETA_HIGH)
    t2_theta_low = t2(program, bload=1, in_sel=isa.IN_RF, raddr=RF_THETA_LOW)
    t2_gamma = t2(program, bload=1, in_sel=isa.IN_RF, raddr=RF_GAMMA)
    t2_la = t2(program, bload=1, in_sel=isa.IN_PRED_E0)
    t2_pbr = t2(program, bload=1, in_sel=isa.IN_PBR)
    pass_a, pass_b = (program.use(isa.LAYER_T2, c) for c in counter_passes())

    # LB selects on the condition mask held in K
    condition = lb(program, in_sel=isa.IN_PRED_E2, op=isa.LB_NZMASK)
    hold = lb(program, in_sel=isa.IN_OWN_E0, op=isa.LB_PASS, kload=1)
    old = lb(program, in_sel=isa.IN_PRED_E2, op=isa.LB_PASS)
    take_shifted = lb(program, in_sel=isa.IN_RF, raddr=RF_SHIFTED, op=isa.LB_SELK)
    take_head = lb(program, in_sel=isa.IN_RF, raddr=RF_SCRATCH, op=isa.LB_SELK)
    count_up = lb(program, in_sel=isa.IN_PRED_E0, op=isa.LB_PASS)
    count_flip = lb(program, in_sel=isa.IN_PRED_E1, op=isa.LB_SELK)

    # start values delta(24) = 1, theta = delta, gamma = 1 and k = 0
    prologue = Schedule()
    prologue.at(0, **read(0))
    prologue.at(2, **rf_write(0, RF_THETA_LOW, isa.WS_PBR), **read(0))
    prologue.at(3, ra2=RF_THETA_LOW, **write(3, isa.DS_RF))
    prologue.at(4, t1_en=1, t1_cfg=t1_pbr, **rf_write(0, RF_GAMMA, isa.WS_PBR), **read(0))
    prologue.at(5, la_en=1, la_cfg=load_c)
    prologue.at(6, t1_en=1, t1_cfg=t1_high, t2_en=1, t2_cfg=t2_pbr, **rf_write(0, RF_ZERO, isa.WS_PBR))
    prologue.at(7, lb_en=1, lb_cfg=old)
    prologue.at(8, t2_en=1, t2_cfg=pass_a)
    prologue.at(9, t2_en=1, t2_cfg=pass_b, t2_blk=1)

    body = Schedule()
    # discrepancy delta(0) and the condition delta(0) != 0 and k >= 0
    body.at(0, la_en=1, la_cfg=head, t1_en=1, t1_cfg=t1_theta_high)
    body.at(1, la_en=1, la_cfg=sign, **rf_write(0, RF_SCRATCH, isa.SRC_LA_E0))
    body.at(2, la_en=1, la_cfg=spread, **read(1))
    body.at(3, la_en=1, la_cfg=scale, t2_en=1, t2_cfg=t2_la)
    # high word
    body.at(4, la_en=1, la_cfg=shift, t1_en=1, t1_cfg=t1_la, lb_en=1, lb_cfg=condition)
    body.at(5, la_en=1, la_cfg=combine, t1_en=1, t1_cfg=t1_theta_low, t2_en=1, t2_cfg=t2_theta_high,
            lb_en=1, lb_cfg=hold, **rf_write(0, RF_SHIFTED, isa.SRC_LA_E0))
    body.at(6, la_en=1, la_cfg=scale, t1_en=1, t1_cfg=t1_pbr, t2_en=1, t2_cfg=t2_gamma,
            lb_en=1, lb_cfg=old, **rf_write(0, RF_HIGH, isa.SRC_LA_E0), **read(1))
    # low word
    body.at(7, la_en=1, la_cfg=load_b, t1_en=1, t1_cfg=t1_la, lb_en=1, lb_cfg=take_shifted)
    body.at(8, la_en=1, la_cfg=shift, t2_en=1, t2_cfg=t2_theta_low, lb_en=1, lb_cfg=old,
            **rf_write(1, RF_THETA_HIGH, isa.SRC_LB_E0))
    body.at(9, la_en=1, la_cfg=combine, lb_en=1, lb_cfg=take_head,
            **rf_write(0, RF_SHIFTED, isa.SRC_LA_E0))
    body.at(10, lb_en=1, lb_cfg=old, **rf_write(1, RF_GAMMA, isa.SRC_LB_E0), **write(3, isa.SRC_LA_E0))
    body.at(11, lb_en=1, lb_cfg=take_shifted, t1_en=1, t1_cfg=t1_gamma)
    # gamma into C, counter update
    body.at(12, la_en=1, la_cfg=load_c, lb_en=1, lb_cfg=count_up,
            **rf_write(1, RF_THETA_LOW, isa.SRC_LB_E0))
    body.at(13, lb_en=1, lb_cfg=count_flip)
    body.at(14, t2_en=1, t2_cfg=pass_a)
    body.at(15, t2_en=1, t2_cfg=pass_b, t2_blk=1, t1_en=1, t1_cfg=t1_high, loop=4)

    # locator and evaluator word for the Chien search, delta(16) to delta(1)
    epilogue = Schedule()
    epilogue.at(0, **read(1))
    epilogue.at(1, la_en=1, la_cfg=load_b)
    epilogue.at(2, la_en=1, la_cfg=shift)
    epilogue.at(3, halt=1, **write(2, isa.SRC_LA_E0))

    _, body_start, _ = concat(program, prologue, body, epilogue)
    program.loop(0, body_start, 15)
    return program


# -----------------------------------------------------------------------------
# Run 3: Chien search and Forney
# -----------------------------------------------------------------------------

def inverse_passes(lanes):
    """Byte 1 of T3 is the inverse; one column of D per COL value."""
    lane_list = [Lane(xsel=i, rot=(i - 1) % 4, mask=1 << i) for i in range(4)]
    common = dict(src=1, in_sel=isa.IN_RF, raddr=RF_SCRATCH)
    if lanes == 4:
        return [TableConfig(lanes=lane_list, red=isa.RED_ZERO, **common)]
    return [TableConfig(lanes=lane_list[:3] + [Lane()], red=isa.RED_ZERO, **common),
            TableConfig(lanes=[Lane(xsel=3, rot=2, mask=8)] + [Lane()] * 3, red=isa.RED_R, **common)]


def chien(lanes, base=0):
    """Sixteen positions per word, x = alpha^(j+1) for byte j. Horner with
    MACB gives x L'(x), x^16 W(x) and L(x), and the error value where L(x)
    is 0 is x^16 W(x) / (x L'(x)). The error word is also run through the
    syndrome Horner on top of the received word's syndromes, which then end
    as zero exactly when the corrected word is a codeword."""
    program = new_run(lanes, "rs_chien", base)
    for lane in range(lanes):
        program.table(isa.TABLE_T3, lane, tables.T3_SHARED)
    program.registers += isa.ring_writes(0, ODD_MASK, 4)
    program.registers += isa.ring_writes(1, ODD_TERMS, 4)
    program.registers += isa.ring_writes(2, POINTS, 16)
    program.registers += isa.ring_writes(3, ERRORS, 16)

    load_c = la(program, in_sel=isa.IN_PRED_E2, cload=1, bmask=0)
    start = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_MULK, bload=1)
    step = la(program, op=isa.LA_MACB)
    divide = la(program, op=isa.LA_MULO)
    hold = la(program, in_sel=isa.IN_OWN_E0, kload=1, bmask=0)
    take = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_PASS)
    keep_roots = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_SELNZ, kload=1)
    load_errors = la(program, in_sel=isa.IN_OWN_E0, bload=1, bmask=0)

    t1_pbr = t1_load(program, in_sel=isa.IN_PBR)
    t1_high = t1_load(program, in_sel=isa.IN_RF, raddr=RF_HIGH)
    t1_zero = t1_load(program, in_sel=isa.IN_RF, raddr=RF_ZERO)
    t1_syndromes = t1_load(program, in_sel=isa.IN_RF, raddr=RF_SYNDROMES)
    t1_point = t1_load(program, in_sel=isa.IN_RF, raddr=RF_POINT)
    t1_scratch = t1_load(program, in_sel=isa.IN_RF, raddr=RF_SCRATCH)
    inverse = [program.use(isa.LAYER_T3, c) for c in inverse_passes(lanes)]

    # odd locator terms and evaluator terms from the high word, K = 0
    prologue = Schedule()
    prologue.at(0, **read(0))
    prologue.at(2, t1_en=1, t1_cfg=t1_pbr, **read(0))
    prologue.at(3, la_en=1, la_cfg=take)
    prologue.at(4, la_en=1, la_cfg=hold, t1_en=1, t1_cfg=t1_high)
    prologue.at(5, la_en=1, la_cfg=start, t1_en=1, t1_cfg=t1_pbr)
    prologue.at(6, la_en=1, la_cfg=take, **write(0, isa.SRC_LA_E0))
    prologue.at(7, la_en=1, la_cfg=hold, t1_en=1, t1_cfg=t1_high)
    prologue.at(8, la_en=1, la_cfg=start, t1_en=1, t1_cfg=t1_zero)
    prologue.at(9, la_en=1, la_cfg=take, **write(0, isa.SRC_LA_E0))
    prologue.at(10, la_en=1, la_cfg=hold, t1_en=1, t1_cfg=t1_syndromes, **read(2))
    prologue.at(11, la_en=1, la_cfg=take)
    prologue.at(12, t1_en=1, t1_cfg=t1_pbr, **rf_write(0, RF_POINT, isa.WS_PBR), **read(1))

    body = Schedule()
    body.at(0, la_en=1, la_cfg=load_c, **rf_write(1, RF_SYNDROMES, isa.SRC_LA_E0))
    body.at(1, t1_en=1, t1_cfg=t1_pbr, **read(1))
    # x L'(x)
    body.at(2, la_en=1, la_cfg=start)
    body.at(3, la_en=1, la_cfg=step, t1_en=1, t1_cfg=t1_pbr)
    body.at(4, la_en=1, la_cfg=step, repeat=6)
    # x^16 W(x) while T3 inverts x L'(x)
    body.at(5, la_en=1, la_cfg=start, **rf_write(0, RF_SCRATCH, isa.SRC_LA_E0))
    index = 6
    for col in range(4):
        for config in inverse:
            body.at(index, la_en=1, la_cfg=step, t3_en=1, t3_cfg=config, t3_col=col)
            index += 1
    passes = index - 6
    body.at(index, la_en=1, la_cfg=step, repeat=31 - passes)
    body.at(index + 1, **rf_write(0, RF_SCRATCH, isa.SRC_T3_E0))
    body.at(index + 2, t1_en=1, t1_cfg=t1_scratch)
    body.at(index + 3, la_en=1, la_cfg=load_c, t1_en=1, t1_cfg=t1_point, **read(1))
    body.at(index + 4, la_en=1, la_cfg=divide)
    # L(x), then Y where L(x) = 0
    body.at(index + 5, la_en=1, la_cfg=load_c, t1_en=1, t1_cfg=t1_pbr,
            **rf_write(0, RF_SCRATCH, isa.SRC_LA_E0))
    body.at(index + 6, la_en=1, la_cfg=start)
    body.at(index + 7, la_en=1, la_cfg=step, repeat=8, t1_en=1, t1_cfg=t1_scratch)
    body.at(index + 8, la_en=1, la_cfg=hold)
    body.at(index + 9, la_en=1, la_cfg=take, t1_en=1, t1_cfg=t1_zero, **read(1))
    body.at(index + 10, la_en=1, la_cfg=keep_roots, t1_en=1, t1_cfg=t1_syndromes)
    # error word out, and into the syndrome sum
    body.at(index + 11, la_en=1, la_cfg=load_errors, **write(3, isa.SRC_LA_E0))
    body.at(index + 12, la_en=1, la_cfg=take, t1_en=1, t1_cfg=t1_pbr, **read(2))
    body.at(index + 13, la_en=1, la_cfg=load_c)
    body.at(index + 14, la_en=1, la_cfg=step, repeat=15, t1_en=1, t1_cfg=t1_pbr,
            **rf_write(0, RF_POINT, isa.WS_PBR))
    body.at(index + 15, loop=4, **read(1))

    halt = [isa.Step(halt=1)]
    _, body_start, _ = concat(program, prologue, body, halt)
    program.loop(0, body_start, 15)
    return program


# -----------------------------------------------------------------------------
# Run 4: check, correction and status
# -----------------------------------------------------------------------------

def correct(lanes, base=0):
    """NZMASK turns the syndrome sum left in LA.O into bytes of 0xFF or 0,
    and two DOT products fold eight bytes each, with weights 1 to 0x80 that
    are independent over GF(2), so no pattern of nonzero bytes cancels."""
    program = new_run(lanes, "rs_correct", base)
    program.registers += isa.ring_writes(0, WEIGHTS_LOW, 5)
    program.registers += isa.ring_writes(1, ERRORS, 16)
    program.registers += isa.ring_writes(2, CODEWORD, 16)
    program.registers += isa.ring_writes(3, CODEWORD, 16)

    hold = la(program, in_sel=isa.IN_PRED_E2, kload=1, bmask=0)
    fold = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_DOT)
    either = la(program, in_sel=isa.IN_PRED_E2, op=isa.LA_SELNZ)

    t1_scratch = t1_load(program, in_sel=isa.IN_RF, raddr=RF_SCRATCH)
    t1_pbr = t1_load(program, in_sel=isa.IN_PBR)
    t2_la = t2(program, bload=1, in_sel=isa.IN_PRED_E0)

    nonzero = lb(program, in_sel=isa.IN_PRED_E2, op=isa.LB_NZMASK)
    load_mask = lb(program, in_sel=isa.IN_PBR, op=isa.LB_PASS, kload=1)
    count = lb(program, in_sel=isa.IN_PRED_E0, op=isa.LB_AND)
    hold_failed = lb(program, in_sel=isa.IN_OWN_E0, op=isa.LB_PASS, kload=1)
    take_count = lb(program, in_sel=isa.IN_RF, raddr=RF_POINT, op=isa.LB_PASS)
    select = lb(program, in_sel=isa.IN_PBR, op=isa.LB_SELK)
    take = lb(program, in_sel=isa.IN_PBR, op=isa.LB_PASS)
    add = lb(program, in_sel=isa.IN_PBR, op=isa.LB_XORO)

    check = Schedule()
    check.at(0, t2_en=1, t2_cfg=t2_la)
    check.at(1, lb_en=1, lb_cfg=nonzero)
    check.at(2, **rf_write(1, RF_SCRATCH, isa.SRC_LB_E0), **read(0))
    check.at(3, t1_en=1, t1_cfg=t1_scratch)
    check.at(4, la_en=1, la_cfg=hold, t1_en=1, t1_cfg=t1_pbr, **read(0))
    check.at(5, la_en=1, la_cfg=fold)
    check.at(6, t1_en=1, t1_cfg=t1_pbr, **rf_write(0, RF_SCRATCH, isa.SRC_LA_E0), **read(0))
    check.at(7, la_en=1, la_cfg=fold, t1_en=1, t1_cfg=t1_scratch)
    # count word from the counter pass, L in word 1
    check.at(8, la_en=1, la_cfg=hold, lb_en=1, lb_cfg=load_mask, **read(0))
    check.at(9, la_en=1, la_cfg=either, lb_en=1, lb_cfg=count)
    check.at(10, t2_en=1, t2_cfg=t2_la, **rf_write(1, RF_POINT, isa.SRC_LB_E0))
    check.at(11, lb_en=1, lb_cfg=nonzero)
    check.at(12, lb_en=1, lb_cfg=hold_failed)
    check.at(13, lb_en=1, lb_cfg=take_count)
    check.at(14, lb_en=1, lb_cfg=select)
    check.at(15, **write(0, isa.SRC_LB_E0))

    # r where the check failed, r ^ e otherwise
    body = Schedule()
    body.at(0, **read(1))
    body.at(2, lb_en=1, lb_cfg=take, **read(2))
    body.at(4, lb_en=1, lb_cfg=add)
    body.at(5, lb_en=1, lb_cfg=select)
    body.at(6, loop=4, **write(3, isa.SRC_LB_E0))

    _, body_start, _ = concat(program, check, body, [isa.Step(halt=1)])
    program.loop(0, body_start, 15)
    return program


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

class Decoder:
    """The four runs, resident together in the program memory. The host
    loads each run's configurations, pointers and loops and starts it."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.runs = []
        base = 0
        for build in (syndromes, key_equation, chien, correct):
            run = build(lanes, base)
            base += len(run.steps)
            self.runs.append(run)
        if base > 128:
            raise ValueError("decoder takes %d steps" % base)
        self.runs[0].payload.update(constants())

    def load_word(self, word):
        for w, value in enumerate(codeword_words(word)):
            self.runs[0].payload[CODEWORD + w] = value


def decode(engine, decoder, word, limit=100000):
    """Run the decoder on the model; returns (corrected bytes, status)."""
    decoder.load_word(word)
    for run in decoder.runs:
        writes = run.table_writes() + run.writes()
        for address, value in writes:
            engine.host_write(address, value)
        engine.run(10)
        engine.host_write(isa.REG_STATUS, isa.STATUS_DONE)
        engine.host_write(isa.REG_CTRL, isa.CTRL_START)
        engine.run_until_halted(limit)
    words = engine.payload[CODEWORD:CODEWORD + 16]
    return codeword_bytes(words), engine.payload[STATUS]
