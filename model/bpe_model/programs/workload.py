# =============================================================================
# workload.py   full-load program of CRC-32, AES-128 CTR and RS
# =============================================================================
import random

from .. import aes, crc, isa, rs
from ..isa import Lane, LaConfig, TableConfig
from . import aes as aes_program
from . import crc as crc_program
from . import rs as rs_program
from . import tables

FRAME_BYTES = 1008
RING_BLOCKS = 16

# Counters and plaintexts share AGU 1, which leaves AGU 2 for the RS symbols.
BLOCK_RING = 32
RS_RING = 64
RS_ALPHABET = 8
RS_ERRORS = 4

# register file
RF_POWERS = 5
RF_SYMBOLS = 6
RF_ZERO = 7


def build(lanes, pairs, seed=1):
    """CRC-32 from the input stream on T1 in every step, AES-128 CTR on T2
    and LB with two blocks interleaved, results into a payload ring, RS
    syndromes on LA and symbol lookups on T3 in the middle rounds."""
    rnd = random.Random(seed)
    key = bytes(rnd.randrange(256) for _ in range(16))
    iv = bytes(rnd.randrange(256) for _ in range(16))
    counters = [iv]
    for _ in range(RING_BLOCKS - 1):
        counters.append(aes.inc_counter(counters[-1]))
    plaintexts = [bytes(rnd.randrange(256) for _ in range(16)) for _ in range(RING_BLOCKS)]
    program = aes_program.ctr(lanes, key, counters, plaintexts, pairs=pairs, sink="payload")
    program.name = "workload"
    crc_program.setup(program, crc.CRC32)
    t1 = program.use(isa.LAYER_T1, crc_program.crc_config())
    for step in program.steps:
        step.t1_en = 1
        step.t1_cfg = t1
    program.key = key
    program.counters = counters
    program.plaintexts = plaintexts
    program.out_slots = [aes_program.OUT + i for i in range(RING_BLOCKS)]
    share_block_agu(program, counters, plaintexts)
    add_rs(program, pairs, seed)
    return program


def share_block_agu(program, counters, plaintexts):
    """Each pair reads the next two counters, then its two plaintexts, so one
    ring holds them in that order. The first two counters sit just before the
    ring, where the pointer starts."""
    for i in range(RING_BLOCKS):
        del program.payload[aes_program.BLOCKS + i]
        del program.payload[aes_program.PLAIN + i]
    program.payload[BLOCK_RING - 2] = aes_program.block_value(counters[0])
    program.payload[BLOCK_RING - 1] = aes_program.block_value(counters[1])
    for k in range(RING_BLOCKS // 2):
        row = [counters[(2 * k + 2) % RING_BLOCKS], counters[(2 * k + 3) % RING_BLOCKS],
               plaintexts[2 * k], plaintexts[2 * k + 1]]
        for j, block in enumerate(row):
            program.payload[BLOCK_RING + 4 * k + j] = aes_program.block_value(block)
    agus = {isa.agu_address(a, p) for a in (1, 2) for p in range(4)}
    program.registers = [(a, v) for a, v in program.registers if a not in agus]
    program.registers += isa.agu_writes(1, BLOCK_RING - 2, BLOCK_RING, BLOCK_RING + 2 * RING_BLOCKS - 1)
    for step in program.steps:
        if step.pbop == isa.PB_READ and step.agu == 2:
            step.agu = 1


# -----------------------------------------------------------------------------
# RS syndromes on LA, symbol lookups on T3
# -----------------------------------------------------------------------------

def rs_word(seed):
    """A received word over a small alphabet, so that T3 needs few entries."""
    rnd = random.Random(seed)
    alphabet = rnd.sample(range(1, 256), RS_ALPHABET)
    word = bytearray(rs.encode(bytes(rnd.choice(alphabet) for _ in range(rs.K))))
    for position in rnd.sample(range(rs.N), RS_ERRORS):
        word[position] ^= rnd.choice(alphabet)
    return bytes(word)


def rs_layout(lanes):
    """Bytes taken per round and the number of payload words in the ring.
    A round has eight steps at LANES 4, so each word holds eight symbols."""
    per_round = 2 * aes_program.round_length(lanes)
    return per_round, 256 // per_round


def rs_lookup_passes(lanes):
    """(kind, configs) for the T3 lookups: byte 1 is the inverse, byte 2 the
    logarithm. Each pass adds its bytes into R0."""
    passes = []
    for byte in (1, 2):
        lane_list = [Lane(xsel=i, rot=(i - byte) % 4, mask=1 << i) for i in range(4)]
        common = dict(src=1, in_sel=isa.IN_RF, raddr=RF_SYMBOLS, red=isa.RED_R)
        if lanes == 4:
            configs = [TableConfig(lanes=lane_list, **common)]
        else:
            configs = [TableConfig(lanes=lane_list[:3] + [Lane()], **common),
                       TableConfig(lanes=[Lane(xsel=3, rot=(3 - byte) % 4, mask=8)] + [Lane()] * 3, **common)]
        passes.append((byte, configs))
    return passes


def rs_schedule(lanes):
    """(byte kind, lanes, column) of the T3 pass in each round step. The
    symbols in RF change after step 3, so the order starts at step 4."""
    sequence = []
    for byte, configs in rs_lookup_passes(lanes):
        for col in range(4):
            for config in configs:
                sequence.append((byte, config, col))
    length = len(sequence)
    return [sequence[(step - 4) % length] for step in range(length)]


def add_rs(program, pairs, seed):
    """Every middle round of every pair takes the next symbols of the RS ring
    into LA.B and runs MACB in each of its steps, with C = alpha^(15-j) in
    lane j. T3 looks up the symbols held in RF in the same steps."""
    lanes = program.lanes
    per_round, ring_words = rs_layout(lanes)
    word = rs_word(seed + 10)
    stream = word + b"\0"
    for w in range(ring_words):
        chunk = stream[per_round * w:per_round * (w + 1)]
        program.payload[RS_RING + w] = int.from_bytes(chunk, "little")
    for lane in range(lanes):
        program.table(isa.TABLE_T3, lane, tables.T3_SHARED)
    program.rf[RF_POWERS] = rs_program.constants()[rs_program.SYNDROME_POWERS]
    program.rf[RF_SYMBOLS] = program.payload[RS_RING]
    program.rf[RF_ZERO] = 0
    program.register(isa.REG_LA_POLY, rs.POLY & 0xFF)
    program.registers += isa.agu_writes(2, RS_RING + 1, RS_RING, RS_RING + ring_words - 1)

    powers = program.use(isa.LAYER_LA, LaConfig(in_sel=isa.IN_RF, raddr=RF_POWERS, cload=1, bmask=0))
    clear = program.use(isa.LAYER_LA, LaConfig(in_sel=isa.IN_OWN_E0, op=isa.LA_XORO))
    first = program.use(isa.LAYER_LA, LaConfig(in_sel=isa.IN_RF, raddr=RF_SYMBOLS, bload=1, bmask=0))
    step = program.use(isa.LAYER_LA, LaConfig(op=isa.LA_MACB))
    reload = program.use(isa.LAYER_LA, LaConfig(in_sel=isa.IN_RF, raddr=RF_SYMBOLS, op=isa.LA_MACB,
                                                bload=1))
    zero = program.use(isa.LAYER_T3, TableConfig(
        lanes=[Lane(xsel=i, rot=(i - 1) % 4, mask=1 << i) for i in range(4)], src=1,
        in_sel=isa.IN_RF, raddr=RF_ZERO, red=isa.RED_ZERO))
    order = [(byte, program.use(isa.LAYER_T3, config), col) for byte, config, col in rs_schedule(lanes)]

    def merge(index, **fields):
        program.steps[index] = program.steps[index].merge(isa.Step(**fields))

    # Prologue clears R0 of T3, then loads C, O = 0 and the first symbols. LA
    # waits for step 5, which executes eight cycles after a start that
    # follows the LA_POLY write at once.
    for col in range(4):
        merge(col, t3_en=1, t3_cfg=zero, t3_col=col)
    merge(5, la_en=1, la_cfg=powers)
    merge(6, la_en=1, la_cfg=clear)
    merge(7, la_en=1, la_cfg=first)

    # Middle rounds. The symbol read at step 1 and its copy into the register
    # file at step 3 fit between the round key's use at step 0 and its read
    # two steps before the end of the round.
    body = dict(program.registers)[isa.loop_start_address(0)] - program.base
    for s in range(per_round):
        byte, config, col = order[s]
        fields = dict(la_en=1, la_cfg=reload if s == per_round - 1 else step,
                      t3_en=1, t3_cfg=config, t3_col=col)
        if s == 1:
            fields.update(pbop=isa.PB_READ, agu=2)
        if s == 3:
            fields.update(we1=1, wa1=RF_SYMBOLS, ws1=isa.WS_PBR)
        merge(body + s, **fields)

    # results into the register file for the host
    merge(len(program.steps) - 1, we0=1, wa0=RF_POWERS, ws0=isa.SRC_LA_E0,
          we1=1, wa1=RF_ZERO, ws1=isa.SRC_T3_E0)

    rounds = pairs * 9
    symbols = [stream[(per_round * r) % 256:(per_round * r) % 256 + per_round] for r in range(rounds + 1)]
    program.rs_word = word
    program.rs_stream = b"".join(symbols[:rounds])
    program.rs_expected = (rs_syndrome_word(program.rs_stream), rs_lookup_sum(lanes, symbols))
    program.rs_entries = sorted(set(stream))


def rs_syndrome_word(stream):
    """Syndromes of the byte stream, S(15-j) in byte j."""
    syndromes = rs.syndromes(stream)
    return rs_program.vector([syndromes[15 - j] for j in range(16)])


def rs_lookup_sum(lanes, symbols):
    """T3's R0 after the rounds: the XOR of every pass's lookups, round r's
    steps 0 to 3 seeing symbols r and later steps symbols r + 1."""
    def lookup(x, byte):
        if byte == 1:
            return rs.div(1, x) if x else 0
        return rs.LOG[x] if x else 0

    total = [0] * 16
    for r in range(len(symbols) - 1):
        for s, (byte, config, col) in enumerate(rs_schedule(lanes)):
            held = symbols[r] if s <= 3 else symbols[r + 1]
            held = held + bytes(16 - len(held))
            for lane in config.lanes[:lanes]:
                if lane.mask:
                    j = 4 * col + lane.xsel
                    total[j] ^= lookup(held[j], byte)
    return rs_program.vector(total)


def frames(count, seed=2):
    rnd = random.Random(seed)
    return [bytes(rnd.randrange(256) for _ in range(FRAME_BYTES)) for _ in range(count)]
