# =============================================================================
# aes.py   AES-128 CTR and CBC step programs
# =============================================================================
from .. import aes, isa
from ..isa import Lane, LbConfig, LaConfig, TableConfig
from . import Program, Schedule, concat, tables

ENC_XSEL = (0, 5, 10, 15)
DEC_XSEL = (0, 13, 10, 7)

# payload buffer layout
ROUND_KEYS = 0
DEC_KEYS = 16
IV_SLOT = 31
BLOCKS = 32
PLAIN = 96
OUT = 160


def round_lanes(xsel, last):
    return [Lane(xsel=xsel[i], rot=(i - 1) % 4 if last else i,
                 mask=1 << i if last else 0xF) for i in range(4)]


def inverse_sbox_lanes():
    """Last decryption round on T3, whose entries hold IS(x) in byte 0."""
    return [Lane(xsel=DEC_XSEL[i], rot=i, mask=1 << i) for i in range(4)]


def column_passes(lanes, lane_list, red, commit=0, bload=0, sload=0, in_sel=isa.IN_PBR):
    """Configurations of the passes that build one column."""
    if lanes == 4:
        return [TableConfig(lanes=lane_list, red=red, commit=commit, bload=bload, sload=sload,
                            in_sel=in_sel)]
    row3 = lane_list[3]
    first = TableConfig(lanes=lane_list[:3] + [Lane()], red=red, bload=bload, in_sel=in_sel)
    second = TableConfig(lanes=[Lane(xsel=row3.xsel, rot=row3.rot, mask=row3.mask)] + [Lane()] * 3,
                         red=isa.RED_R, commit=commit, sload=sload, in_sel=in_sel)
    return [first, second]


def block_passes(lanes, lane_list, red, commit, bload_first, sload_last):
    """(config, column) for each pass of one block's round."""
    passes = []
    for col in range(4):
        configs = column_passes(lanes, lane_list, red, commit=commit)
        for p, config in enumerate(configs):
            if col == 0 and p == 0 and bload_first:
                config = column_passes(lanes, lane_list, red, commit=commit, bload=1)[0]
            if col == 3 and p == len(configs) - 1 and sload_last:
                config = column_passes(lanes, lane_list, red, commit=commit, sload=1,
                                       in_sel=isa.IN_SUCC_E0)[p]
            passes.append((config, col))
    return passes


def pair_round(program, schedule, start, lane_list, commit, sload):
    """Two interleaved blocks of one round on T2, the round key loaded into B."""
    lanes = program.lanes
    index = start
    for blk in (0, 1):
        for config, col in block_passes(lanes, lane_list, isa.RED_B, commit, blk == 0, sload):
            schedule.at(index, t2_en=1, t2_cfg=program.use(isa.LAYER_T2, config),
                        t2_col=col, t2_blk=blk)
            index += 1
    return index - start


def single_round(program, schedule, start, lane_list, commit):
    index = start
    for config, col in block_passes(program.lanes, lane_list, isa.RED_B, commit, True, False):
        schedule.at(index, t2_en=1, t2_cfg=program.use(isa.LAYER_T2, config), t2_col=col)
        index += 1
    return index - start


def round_length(lanes):
    return 4 * (1 if lanes == 4 else 2)


# -----------------------------------------------------------------------------
# Common configurations
# -----------------------------------------------------------------------------

def lb(program, **fields):
    return program.use(isa.LAYER_LB, LbConfig(**fields))


def t2(program, **fields):
    return program.use(isa.LAYER_T2, TableConfig(**fields))


def t3(program, **fields):
    return program.use(isa.LAYER_T3, TableConfig(**fields))


def read(agu):
    return {"pbop": isa.PB_READ, "agu": agu}


def load_keys(program, key):
    for r, rk in enumerate(aes.expand_key(key)):
        program.payload[ROUND_KEYS + r] = int.from_bytes(rk, "little")


def block_value(block):
    return int.from_bytes(bytes(block), "little")


def value_block(value):
    return value.to_bytes(16, "little")


# -----------------------------------------------------------------------------
# CTR, two blocks interleaved
# -----------------------------------------------------------------------------

def ctr(lanes, key, counters, plaintexts, pairs=None, sink="stream"):
    """Keystream of counter blocks XORed with plaintext, sent as output beats
    or written to the payload buffer. The blocks are rings that the program
    walks for the given number of pairs."""
    if len(counters) % 2 or len(counters) != len(plaintexts) or not counters:
        raise ValueError("CTR needs pairs of blocks")
    pairs = pairs or len(counters) // 2
    program = Program(lanes, "aes_ctr")
    for lane in range(lanes):
        program.table(isa.TABLE_T2, lane, tables.TE0)
    load_keys(program, key)
    count = len(counters)
    for i in range(count):
        program.payload[BLOCKS + i] = block_value(counters[i])
        program.payload[PLAIN + i] = block_value(plaintexts[i])
    program.registers += isa.agu_writes(0, ROUND_KEYS, ROUND_KEYS + 1, ROUND_KEYS + 10)
    program.registers += isa.ring_writes(1, BLOCKS, count)
    program.registers += isa.ring_writes(2, PLAIN, count)
    if sink == "payload":
        program.registers += isa.ring_writes(3, OUT, count)
        output = {"pbop": isa.PB_WRITE, "agu": 3, "ds": isa.SRC_LB_E0}
    else:
        output = {"pbop": isa.PB_OUT_DIRECT, "agu": 3, "ds": isa.SRC_LB_E0}

    kload = lb(program, in_sel=isa.IN_PBR, op=isa.LB_PASS, kload=1)
    whiten = lb(program, in_sel=isa.IN_PBR, op=isa.LB_XOR)
    plain = lb(program, in_sel=isa.IN_PBR, op=isa.LB_PASS)
    mix0 = lb(program, in_sel=isa.IN_PRED_E0, op=isa.LB_XORO)
    mix1 = lb(program, in_sel=isa.IN_PRED_E1, op=isa.LB_XORO)
    sload = t2(program, sload=1, in_sel=isa.IN_SUCC_E0)

    prologue = Schedule()
    prologue.at(0, **read(0))
    prologue.at(2, lb_en=1, lb_cfg=kload, **read(1))
    prologue.at(4, lb_en=1, lb_cfg=whiten, **read(1))
    prologue.at(5, t2_en=1, t2_cfg=sload, t2_blk=0)
    prologue.at(6, lb_en=1, lb_cfg=whiten, **read(0))
    prologue.at(7, t2_en=1, t2_cfg=sload, t2_blk=1)

    rl = 2 * round_length(lanes)
    half = rl // 2
    body = Schedule()
    pair_round(program, body, 0, round_lanes(ENC_XSEL, False), 1, False)
    body.at(rl - 2, **read(0))
    body.at(rl - 1, loop=4)

    last = Schedule()
    pair_round(program, last, 0, round_lanes(ENC_XSEL, True), 0, True)
    last.at(0, **read(1))
    last.at(half - 2, lb_en=1, lb_cfg=whiten, **read(1))
    last.at(half, lb_en=1, lb_cfg=whiten)
    last.at(rl - 3, **read(2))
    last.at(rl - 1, lb_en=1, lb_cfg=plain, **read(2))
    last.at(rl, lb_en=1, lb_cfg=mix0)
    last.at(rl + 1, lb_en=1, lb_cfg=plain, **output)
    last.at(rl + 2, lb_en=1, lb_cfg=mix1, **read(0))
    last.at(rl + 3, last=1 if sink == "stream" else 0, loop=5, **output)

    _, body_start, _, _ = concat(program, prologue, body, last, [isa.Step(halt=1)])
    program.loop(0, body_start, 8)
    program.loop(1, body_start, pairs - 1)
    expected = aes_ctr_expected(key, counters, plaintexts)
    program.expected = [expected[(2 * p + b) % count] for p in range(pairs) for b in (0, 1)]
    program.ring = expected
    return program


def aes_ctr_expected(key, counters, plaintexts):
    rk = aes.expand_key(key)
    out = []
    for counter, plain in zip(counters, plaintexts):
        stream = aes.encrypt_block(None, counter, rk)
        out.append(bytes(a ^ b for a, b in zip(stream, plain)))
    return out


# -----------------------------------------------------------------------------
# CBC encryption, one stream
# -----------------------------------------------------------------------------

def cbc_encrypt(lanes, key, iv, plaintexts):
    """Chained blocks; each round leaves one step for the commit to land."""
    program = Program(lanes, "aes_cbc_encrypt")
    for lane in range(lanes):
        program.table(isa.TABLE_T2, lane, tables.TE0)
    load_keys(program, key)
    count = len(plaintexts)
    program.payload[IV_SLOT] = block_value(iv)
    for i in range(count):
        program.payload[PLAIN + i] = block_value(plaintexts[i])
    program.registers += isa.agu_writes(0, ROUND_KEYS, ROUND_KEYS + 1, ROUND_KEYS + 10)
    program.registers += isa.ring_writes(2, PLAIN, count)
    program.registers += isa.ring_writes(3, IV_SLOT, 1)

    kload = lb(program, in_sel=isa.IN_PBR, op=isa.LB_PASS, kload=1)
    whiten = lb(program, in_sel=isa.IN_PBR, op=isa.LB_XOR)
    whiten_chain = lb(program, in_sel=isa.IN_PRED_E0, op=isa.LB_XOR)
    add_plain = lb(program, in_sel=isa.IN_PBR, op=isa.LB_XORO)
    sload = t2(program, sload=1, in_sel=isa.IN_SUCC_E0)

    prologue = Schedule()
    prologue.at(0, **read(0))
    prologue.at(2, lb_en=1, lb_cfg=kload, **read(3))
    prologue.at(4, lb_en=1, lb_cfg=whiten, **read(2))
    prologue.at(6, lb_en=1, lb_cfg=add_plain, **read(0))
    prologue.at(7, t2_en=1, t2_cfg=sload)

    rl = round_length(lanes) + 1
    body = Schedule()
    single_round(program, body, 0, round_lanes(ENC_XSEL, False), 1)
    body.at(rl - 2, **read(0))
    body.at(rl - 1, loop=4)

    last = Schedule()
    single_round(program, last, 0, round_lanes(ENC_XSEL, True), 0)
    last.at(rl - 1, **read(2))
    last.at(rl, lb_en=1, lb_cfg=whiten_chain, pbop=isa.PB_OUT_DIRECT, agu=3, ds=isa.SRC_T2_E0,
            last=1)
    last.at(rl + 1, lb_en=1, lb_cfg=add_plain, **read(0))
    last.at(rl + 2, t2_en=1, t2_cfg=sload, loop=5)

    _, body_start, _, _ = concat(program, prologue, body, last, [isa.Step(halt=1)])
    program.loop(0, body_start, 8)
    program.loop(1, body_start, count - 1)
    program.expected = [aes.cbc_encrypt(key, iv, b"".join(plaintexts))[16 * i:16 * i + 16]
                        for i in range(count)]
    return program


# -----------------------------------------------------------------------------
# CBC decryption, two blocks interleaved
# -----------------------------------------------------------------------------

def cbc_decrypt(lanes, key, iv, ciphertexts):
    """Equivalent inverse cipher: Td0 rounds on T2, the last round on T3."""
    if len(ciphertexts) % 2 or not ciphertexts:
        raise ValueError("CBC decryption here takes pairs of blocks")
    program = Program(lanes, "aes_cbc_decrypt")
    for lane in range(lanes):
        program.table(isa.TABLE_T2, lane, tables.TD0)
        program.table(isa.TABLE_T3, lane, tables.T3_SHARED)
    load_keys(program, key)
    count = len(ciphertexts)
    program.payload[IV_SLOT] = block_value(iv)
    for i in range(count):
        program.payload[BLOCKS + i] = block_value(ciphertexts[i])
    program.registers += isa.agu_writes(0, ROUND_KEYS + 9, ROUND_KEYS + 10, ROUND_KEYS, 0xFF)
    program.registers += isa.ring_writes(1, BLOCKS, count)
    program.registers += isa.agu_writes(2, IV_SLOT, IV_SLOT, BLOCKS + count - 2)
    program.registers += isa.ring_writes(3, DEC_KEYS + 1, 9)

    invmix = program.use(isa.LAYER_LA, LaConfig(in_sel=isa.IN_PBR, op=isa.LA_INVMIX))
    kload = lb(program, in_sel=isa.IN_PBR, op=isa.LB_PASS, kload=1)
    whiten = lb(program, in_sel=isa.IN_PBR, op=isa.LB_XOR)
    pass0 = lb(program, in_sel=isa.IN_PRED_E0, op=isa.LB_PASS)
    pass1 = lb(program, in_sel=isa.IN_PRED_E1, op=isa.LB_PASS)
    take_t3 = lb(program, in_sel=isa.IN_SUCC_E0, op=isa.LB_PASS)
    add_prev = lb(program, in_sel=isa.IN_PBR, op=isa.LB_XORO)
    sload = t2(program, sload=1, in_sel=isa.IN_SUCC_E0)
    t3_kload = t3(program, kload=1, in_sel=isa.IN_PBR)
    t3_sload = t3(program, sload=1, in_sel=isa.IN_PRED_E0)

    # InvMixColumns of round keys 9 to 1
    keys = Schedule()
    keys.at(0, **read(0))
    keys.at(2, la_en=1, la_cfg=invmix, **read(0))
    keys.at(3, pbop=isa.PB_WRITE, agu=3, ds=isa.SRC_LA_E0, loop=6)

    prologue = Schedule()
    prologue.at(0, t3_en=1, t3_cfg=t3_kload, **read(0))
    prologue.at(2, lb_en=1, lb_cfg=kload, **read(1))
    prologue.at(4, lb_en=1, lb_cfg=whiten, **read(1))
    prologue.at(5, t2_en=1, t2_cfg=sload, t2_blk=0)
    prologue.at(6, lb_en=1, lb_cfg=whiten, **read(3))
    prologue.at(7, t2_en=1, t2_cfg=sload, t2_blk=1)

    rl = 2 * round_length(lanes)
    half = rl // 2
    body = Schedule()
    pair_round(program, body, 0, round_lanes(DEC_XSEL, False), 1, False)
    body.at(rl - 2, **read(3))
    body.at(rl - 1, loop=4)

    last = Schedule()
    pair_round(program, last, 0, round_lanes(DEC_XSEL, False), 0, True)
    last.at(0, **read(1))
    last.at(half - 2, lb_en=1, lb_cfg=whiten)
    last.at(rl - 4, **read(1))
    last.at(rl - 2, lb_en=1, lb_cfg=whiten)

    t3_passes = []
    for col in range(4):
        for config in column_passes(lanes, inverse_sbox_lanes(), isa.RED_K):
            t3_passes.append((program.use(isa.LAYER_T3, config), col))
    a0 = half + 1
    last.at(a0, lb_en=1, lb_cfg=pass0)
    last.at(a0 + 1, t3_en=1, t3_cfg=t3_sload)
    for i, (config, col) in enumerate(t3_passes):
        last.at(a0 + 2 + i, t3_en=1, t3_cfg=config, t3_col=col)
    r0 = a0 + len(t3_passes) + 3
    s1 = max(a0 + 2 + len(t3_passes), rl + 2)
    last.at(s1 - 1, lb_en=1, lb_cfg=pass1)
    last.at(s1, t3_en=1, t3_cfg=t3_sload)
    for i, (config, col) in enumerate(t3_passes):
        last.at(s1 + 1 + i, t3_en=1, t3_cfg=config, t3_col=col)
    r1 = s1 + len(t3_passes) + 2
    last.at(r0 - 1, **read(2))
    last.at(r0, lb_en=1, lb_cfg=take_t3)
    last.at(r0 + 1, lb_en=1, lb_cfg=add_prev)
    last.at(r0 + 2, pbop=isa.PB_OUT_DIRECT, agu=0, ds=isa.SRC_LB_E0)
    last.at(r1 - 1, **read(2))
    last.at(r1, lb_en=1, lb_cfg=take_t3)
    last.at(r1 + 1, lb_en=1, lb_cfg=add_prev, **read(3))
    last.at(r1 + 2, pbop=isa.PB_OUT_DIRECT, agu=0, ds=isa.SRC_LB_E0, last=1, loop=5)

    starts = concat(program, keys, prologue, body, last, [isa.Step(halt=1)])
    program.loop(2, starts[0] + 2, 8)
    program.loop(0, starts[2], 7)
    program.loop(1, starts[2], count // 2 - 1)
    plain = aes.cbc_decrypt(key, iv, b"".join(ciphertexts))
    program.expected = [plain[16 * i:16 * i + 16] for i in range(count)]
    return program
