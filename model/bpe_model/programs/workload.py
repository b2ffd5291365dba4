# =============================================================================
# workload.py   full-load program: CRC-32, AES-128 CTR and RS
# =============================================================================
import random

from .. import aes, crc, isa
from . import aes as aes_program
from . import crc as crc_program

FRAME_BYTES = 1008
RING_BLOCKS = 16


def build(lanes, pairs, seed=1):
    """CRC-32 from the input stream on T1 in every step, AES-128 CTR on T2
    and LB with two blocks interleaved, results into a payload ring."""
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
    return program


def frames(count, seed=2):
    rnd = random.Random(seed)
    return [bytes(rnd.randrange(256) for _ in range(FRAME_BYTES)) for _ in range(count)]
