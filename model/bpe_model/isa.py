# =============================================================================
# isa.py   step words, layer configurations and host addresses
# =============================================================================
from dataclasses import dataclass, field, fields

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------

# Register file write sources (WS0, WS1) and data sources (DS)
SRC_T1_E0 = 0
SRC_LA_E0 = 1
SRC_T2_E0 = 2
SRC_T2_E1 = 3
SRC_LB_E0 = 4
SRC_T3_E0 = 5
SRC_T3_E1 = 6
WS_PBR = 7
DS_RF = 7

# Layer inputs (in_sel)
IN_PRED_E0 = 0
IN_PRED_E1 = 1
IN_PRED_E2 = 2
IN_RF = 3
IN_PBR = 4
IN_SIR = 5
IN_SUCC_E0 = 6
IN_OWN_E0 = 7

# Payload buffer and stream operations
PB_NONE = 0
PB_READ = 1
PB_WRITE = 2
PB_IN_WRITE = 3
PB_OUT_READ = 4
PB_OUT_DIRECT = 5
PB_IN_REG = 6

# Table reduction bases
RED_ZERO = 0
RED_K = 1
RED_R = 2
RED_B = 3

# LA operations
LA_PASS = 0
LA_XORK = 1
LA_MIX = 2
LA_INVMIX = 3
LA_MULC = 4
LA_MACC = 5
LA_MACB = 6
LA_MULK = 7
LA_SCALE = 8
LA_DOT = 9
LA_SHR = 10
LA_PERM = 11
LA_XORO = 12
LA_SUMB = 13
LA_SELNZ = 14
LA_MULO = 15

# LB operations
LB_PASS = 0
LB_XOR = 1
LB_AND = 2
LB_ADD32 = 3
LB_XORO = 4
LB_NZMASK = 5
LB_SELK = 6
LB_LFSR_LOAD = 8
LB_FSM_LOAD = 9
LB_ZUC_F = 10
LB_ZUC_UPD = 11
LB_SNOW_F = 12
LB_SNOW_UPD = 13
LB_LFSR_READ = 14

# Layer numbers of the configuration registers
LAYER_T1 = 0
LAYER_LA = 1
LAYER_T2 = 2
LAYER_LB = 3
LAYER_T3 = 4
LAYER_NAMES = ("T1", "LA", "T2", "LB", "T3")

# Table layer numbers of the host window
TABLE_T1 = 0
TABLE_T2 = 1
TABLE_T3 = 2

# -----------------------------------------------------------------------------
# Host addresses
# -----------------------------------------------------------------------------

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_START_PC = 0x000C
REG_LA_POLY = 0x0010
REG_LA_PERM_LO = 0x0014
REG_LA_PERM_HI = 0x0018
REG_CRC_CTRL = 0x0020
REG_CRC_INIT = 0x0024
REG_CRC_XOROUT = 0x0028
REG_CRC_FRAMES = 0x002C
REG_CRC_LAST = 0x0030

CTRL_START = 1 << 0
CTRL_HALT = 1 << 1
CTRL_CRC_STREAM = 1 << 2
CTRL_IRQ_EN = 1 << 3
CTRL_CRC_CLEAR = 1 << 4

STATUS_RUNNING = 1 << 0
STATUS_DONE = 1 << 1

PROGRAM_BASE = 0x1000
PAYLOAD_BASE = 0x2000
RF_BASE = 0x3000
TABLE_BASE = 0x4000


def loop_start_address(loop):
    return 0x0040 + 8 * loop


def loop_count_address(loop):
    return 0x0044 + 8 * loop


def agu_address(agu, part):
    """part 0 PTR, 1 START, 2 END, 3 STEP"""
    return 0x0060 + 16 * agu + 4 * part


def config_address(layer, index):
    return 0x0100 + 0x40 * layer + 8 * index


def table_address(table, lane, entry):
    return TABLE_BASE + 0x400 * (4 * table + lane) + 4 * entry


# -----------------------------------------------------------------------------
# Field packing
# -----------------------------------------------------------------------------

class Packed:
    """Base of the encoders: LAYOUT lists (name, lsb, width)."""

    LAYOUT = ()

    def encode(self):
        word = 0
        for name, lsb, width in self.LAYOUT:
            value = int(getattr(self, name))
            if value < 0 or value >= 1 << width:
                raise ValueError("%s.%s = %d does not fit %d bits"
                                 % (type(self).__name__, name, value, width))
            word |= value << lsb
        return word

    @classmethod
    def decode(cls, word):
        values = {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in cls.LAYOUT}
        return cls(**values)

    def __int__(self):
        return self.encode()


@dataclass
class Step(Packed):
    halt: int = 0
    loop: int = 0
    repeat: int = 0
    t1_en: int = 0
    t1_cfg: int = 0
    la_en: int = 0
    la_cfg: int = 0
    t2_en: int = 0
    t2_cfg: int = 0
    t2_col: int = 0
    t2_blk: int = 0
    lb_en: int = 0
    lb_cfg: int = 0
    t3_en: int = 0
    t3_cfg: int = 0
    t3_col: int = 0
    t3_blk: int = 0
    we0: int = 0
    wa0: int = 0
    ws0: int = 0
    we1: int = 0
    wa1: int = 0
    ws1: int = 0
    pbop: int = 0
    agu: int = 0
    ds: int = 0
    ra2: int = 0
    last: int = 0
    comment: str = field(default="", compare=False)

    LAYOUT = (
        ("halt", 63, 1), ("loop", 60, 3), ("repeat", 54, 6),
        ("t1_en", 53, 1), ("t1_cfg", 50, 3),
        ("la_en", 49, 1), ("la_cfg", 46, 3),
        ("t2_en", 45, 1), ("t2_cfg", 42, 3), ("t2_col", 40, 2), ("t2_blk", 39, 1),
        ("lb_en", 38, 1), ("lb_cfg", 35, 3),
        ("t3_en", 34, 1), ("t3_cfg", 31, 3), ("t3_col", 29, 2), ("t3_blk", 28, 1),
        ("we0", 27, 1), ("wa0", 24, 3), ("ws0", 21, 3),
        ("we1", 20, 1), ("wa1", 17, 3), ("ws1", 14, 3),
        ("pbop", 11, 3), ("agu", 9, 2), ("ds", 6, 3), ("ra2", 3, 3), ("last", 2, 1),
    )

    def merge(self, other):
        """Combine two steps that use disjoint units; raise on a clash."""
        merged = Step()
        for f in fields(Step):
            if f.name == "comment":
                continue
            a = getattr(self, f.name)
            b = getattr(other, f.name)
            if a and b and a != b:
                raise ValueError("steps clash on %s (%d, %d)" % (f.name, a, b))
            setattr(merged, f.name, a or b)
        for unit, en in (("t1", "t1_en"), ("la", "la_en"), ("t2", "t2_en"),
                         ("lb", "lb_en"), ("t3", "t3_en")):
            if getattr(self, en) and getattr(other, en):
                raise ValueError("both steps use %s" % unit)
        if self.pbop and other.pbop:
            raise ValueError("both steps use the payload buffer")
        if self.we0 and other.we0:
            raise ValueError("both steps use write port 0")
        if self.we1 and other.we1:
            raise ValueError("both steps use write port 1")
        merged.comment = " | ".join(c for c in (self.comment, other.comment) if c)
        return merged


@dataclass
class Lane:
    xsel: int = 0
    rot: int = 0
    mask: int = 0
    dest: int = 0


def _idle_lanes():
    return [Lane() for _ in range(4)]


@dataclass
class TableConfig(Packed):
    lanes: list = field(default_factory=_idle_lanes)
    src: int = 0
    crc: int = 0
    in_sel: int = 0
    raddr: int = 0
    red: int = 0
    commit: int = 0
    colmode: int = 0
    kload: int = 0
    bload: int = 0
    sload: int = 0
    xork: int = 0

    LAYOUT = (
        ("src", 48, 1), ("crc", 49, 1), ("in_sel", 50, 3), ("raddr", 53, 3),
        ("red", 56, 2), ("commit", 58, 1), ("colmode", 59, 1),
        ("kload", 60, 1), ("bload", 61, 1), ("sload", 62, 1), ("xork", 63, 1),
    )
    LANE_LAYOUT = (("xsel", 0, 4), ("rot", 4, 2), ("mask", 6, 4), ("dest", 10, 2))

    def encode(self):
        word = super().encode()
        lanes = list(self.lanes) + [Lane()] * (4 - len(self.lanes))
        for i, lane in enumerate(lanes[:4]):
            for name, lsb, width in self.LANE_LAYOUT:
                value = getattr(lane, name)
                if value < 0 or value >= 1 << width:
                    raise ValueError("lane %d %s = %d does not fit" % (i, name, value))
                word |= value << (12 * i + lsb)
        return word

    @classmethod
    def decode(cls, word):
        values = {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in cls.LAYOUT}
        lanes = []
        for i in range(4):
            lane = {name: (word >> (12 * i + lsb)) & ((1 << width) - 1)
                    for name, lsb, width in cls.LANE_LAYOUT}
            lanes.append(Lane(**lane))
        return cls(lanes=lanes, **values)


@dataclass
class LaConfig(Packed):
    in_sel: int = 0
    raddr: int = 0
    op: int = 0
    bsel: int = 0
    kload: int = 0
    cload: int = 0
    bload: int = 0
    kxor: int = 0
    bmask: int = 0xFFFF

    LAYOUT = (
        ("in_sel", 0, 3), ("raddr", 3, 3), ("op", 6, 4), ("bsel", 10, 4),
        ("kload", 14, 1), ("cload", 15, 1), ("bload", 16, 1), ("kxor", 17, 1),
        ("bmask", 18, 16),
    )


@dataclass
class LbConfig(Packed):
    in_sel: int = 0
    raddr: int = 0
    op: int = 0
    quarter: int = 0
    init: int = 0
    kload: int = 0
    bload: int = 0

    LAYOUT = (
        ("in_sel", 0, 3), ("raddr", 3, 3), ("op", 6, 4), ("quarter", 10, 2),
        ("init", 12, 1), ("kload", 13, 1), ("bload", 14, 1),
    )


CONFIG_CLASSES = (TableConfig, LaConfig, TableConfig, LbConfig, TableConfig)

# -----------------------------------------------------------------------------
# Host write sequences
# -----------------------------------------------------------------------------


def words32(value, count):
    return [(value >> (32 * i)) & 0xFFFFFFFF for i in range(count)]


def program_writes(steps, base=0):
    writes = []
    for n, step in enumerate(steps):
        word = int(step)
        address = PROGRAM_BASE + 8 * (base + n)
        writes.append((address, word & 0xFFFFFFFF))
        writes.append((address + 4, word >> 32))
    return writes


def config_writes(layer, index, config):
    word = int(config)
    address = config_address(layer, index)
    return [(address, word & 0xFFFFFFFF), (address + 4, word >> 32)]


def payload_writes(index, value):
    address = PAYLOAD_BASE + 16 * index
    return [(address + 4 * i, w) for i, w in enumerate(words32(value, 4))]


def rf_writes(index, value):
    address = RF_BASE + 16 * index
    return [(address + 4 * i, w) for i, w in enumerate(words32(value, 4))]


def table_writes(table, lane, words, entries=None):
    if entries is None:
        entries = range(len(words))
    return [(table_address(table, lane, e), words[e]) for e in entries]


def agu_writes(agu, ptr, start, end, step=1):
    return [(agu_address(agu, 0), ptr), (agu_address(agu, 1), start),
            (agu_address(agu, 2), end), (agu_address(agu, 3), step)]


def ring_writes(agu, base, count):
    """AGU over a ring of count words at base"""
    return agu_writes(agu, base, base, (base + count - 1) & 0xFF, 1)
