# =============================================================================
# engine.py   cycle model of the Halesia-BPE engine
# =============================================================================
import copy
from collections import deque

from . import gf, isa, zuc

M8 = 0xFF
M31 = 0x7FFFFFFF
M32 = 0xFFFFFFFF
M128 = (1 << 128) - 1

OKAY = 0
SLVERR = 2

QUEUE_ENTRIES = 4
SKID_ENTRIES = 2
FUNNEL_BEATS = 2
POLY_CYCLES = 8
DRAIN_CYCLES = 4

CRC_WIDTHS = (8, 16, 24, 32)


class ProgramError(Exception):
    """Raised when the program or the host breaks a rule of the engine."""


# -----------------------------------------------------------------------------
# Byte and word packing
# -----------------------------------------------------------------------------

def to_bytes(value):
    return list(value.to_bytes(16, "little"))


def from_bytes(values):
    return int.from_bytes(bytes(values), "little")


def word(value, index):
    return (value >> (32 * index)) & M32


def from_words(words):
    value = 0
    for i, w in enumerate(words):
        value |= (w & M32) << (32 * i)
    return value


def bcast(byte):
    return from_bytes([byte] * 16)


def rotl32(value, count):
    count %= 32
    return ((value << count) | (value >> (32 - count))) & M32


_MUL_TABLES = {}


def mul_table(poly):
    """Product table indexed by a * 256 + b for the field 0x100 | poly."""
    table = _MUL_TABLES.get(poly)
    if table is None:
        consts = gf.reduction_constants(0x100 | poly)
        table = [gf.mul_hw(a, b, consts) for a in range(256) for b in range(256)]
        _MUL_TABLES[poly] = table
    return table


def _mix(value, coef):
    table = mul_table(0x1B)
    data = to_bytes(value)
    out = [0] * 16
    for c in range(4):
        col = data[4 * c:4 * c + 4]
        for r in range(4):
            v = 0
            for i in range(4):
                v ^= table[coef[(i - r) % 4] * 256 + col[i]]
            out[4 * c + r] = v
    return from_bytes(out)


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

class TableLayer:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.memory = [[None] * 256 for _ in range(4)]
        self.s = [0, 0]
        self.r = [0, 0]
        self.k = 0
        self.b = 0
        self.used = None

    def exports(self):
        return (self.r[0], self.r[1], self.b)

    def reset(self):
        self.s = [0, 0]
        self.r = [0, 0]
        self.k = 0
        self.b = 0

    def lookup(self, lane, index):
        if self.used is not None:
            self.used.add((lane, index))
        value = self.memory[lane][index]
        if value is None:
            raise ProgramError("%s lane %d reads entry %d, never written" % (self.name, lane, index))
        return value


class LogicA:
    def __init__(self):
        self.o = 0
        self.k = 0
        self.c = 0
        self.b = 0

    def exports(self):
        return (self.o, self.k, self.b)

    def reset(self):
        self.__init__()


class LogicB:
    def __init__(self):
        self.o = 0
        self.k = 0
        self.b = 0
        self.cells = [0] * 16
        self.r1 = 0
        self.r2 = 0
        self.r3 = 0
        self.wreg = 0
        self.rreg = 0

    def exports(self):
        return (self.o, self.k, self.b)

    def reset(self):
        self.__init__()


class Beat:
    __slots__ = ("data", "keep", "last", "kind", "cycle")

    def __init__(self, data, keep=0xFFFF, last=0, kind="step"):
        self.data = data
        self.keep = keep
        self.last = last
        self.kind = kind
        self.cycle = None

    def __repr__(self):
        return "Beat(%032x, %04x, %d)" % (self.data, self.keep, self.last)


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    def __init__(self, lanes=4):
        if lanes not in (3, 4):
            raise ValueError("LANES must be 3 or 4")
        self.lanes = lanes
        self.program = [0] * 128
        self.payload = [0] * 256
        self.rf = [0] * 8
        self.t1 = TableLayer("T1", lanes)
        self.t2 = TableLayer("T2", lanes)
        self.t3 = TableLayer("T3", lanes)
        self.tables = (self.t1, self.t2, self.t3)
        self.la = LogicA()
        self.lb = LogicB()
        self.staging = 0
        self.cycle = 0
        self.input_beats = deque()
        self.input_valid = None
        self.output_ready = None
        self.outputs = []
        self.trace = None
        self.issued = 0
        self.bubbles = 0
        self.reset()

    # -------------------------------------------------------------------------
    # Reset values of the clk domain
    # -------------------------------------------------------------------------

    def reset(self):
        self.crc_stream = 0
        self.irq_en = 0
        self.done = 0
        self.start_pc = 0
        self.la_poly = 0
        self.la_perm = 0
        self.crc_reflected = 0
        self.crc_width = 0
        self.crc_init = 0
        self.crc_xorout = 0
        self.crc_frames = 0
        self.crc_last = 0
        self.loop_start = [0] * 4
        self.loop_count = [0] * 4
        self.agu = [[0, 0, 0, 0] for _ in range(4)]
        self.configs = [[0] * 8 for _ in range(5)]
        self.decoded = [[isa.CONFIG_CLASSES[layer].decode(0) for _ in range(8)] for layer in range(5)]
        for layer in self.tables:
            layer.reset()
        self.la.reset()
        self.lb.reset()
        self.pbr = 0
        self.sir = 0
        self.running = 0
        self.fetching = 0
        self.pc = 0
        self.repeat_left = None
        self.loop_counter = [0] * 4
        self.issue_from = 0
        self.halt_request = 0
        self.last_issue = None
        self.stop_cycle = None
        self.executing = None
        self.reducing = []
        self.pb_return = None
        self.zuc_pending = None
        self.queue = deque()
        self.claims = 0
        self.pushes = []
        self.skid = deque()
        self.funnel = deque()
        self.crc_register = 0
        self.crc_frame_start = True
        self.crc_result_pending = None
        self.poly_ready = 0
        self.ready = {}
        self._register_cache = None
        self._s_edges = set()

    # -------------------------------------------------------------------------
    # Host port
    # -------------------------------------------------------------------------

    def host_write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        data &= M32
        if strobe != 0xF:
            return SLVERR
        if address < 0x1000:
            return self._register_write(address, data)
        if address >= 0x7000:
            return SLVERR
        if self.running:
            return SLVERR
        if address < 0x1400:
            step, part = divmod(address - isa.PROGRAM_BASE, 8)
            return self._staged_write(part // 4, 2, data, lambda v: self._store_program(step, v))
        if 0x2000 <= address < 0x3000:
            index, part = divmod(address - isa.PAYLOAD_BASE, 16)
            return self._staged_write(part // 4, 4, data, lambda v: self._store_payload(index, v))
        if 0x3000 <= address < 0x3080:
            index, part = divmod(address - isa.RF_BASE, 16)
            return self._staged_write(part // 4, 4, data, lambda v: self._store_rf(index, v))
        if 0x4000 <= address < 0x7000:
            macro, offset = divmod(address - isa.TABLE_BASE, 0x400)
            table, lane = divmod(macro, 4)
            if lane >= self.lanes:
                return SLVERR
            self.tables[table].memory[lane][offset // 4] = data
            return OKAY
        return SLVERR

    def _staged_write(self, part, parts, data, store):
        shift = 32 * part
        self.staging = (self.staging & ~(M32 << shift)) | (data << shift)
        if part == parts - 1:
            store(self.staging & ((1 << (32 * parts)) - 1))
        return OKAY

    def _store_program(self, step, value):
        self.program[step] = value

    def _store_payload(self, index, value):
        self.payload[index] = value

    def _store_rf(self, index, value):
        self.rf[index] = value

    def host_read(self, address):
        address &= 0xFFFC
        if address < 0x1000:
            return self._register_read(address)
        if address >= 0x7000:
            return SLVERR, 0
        if self.running:
            return SLVERR, 0
        if address < 0x1400:
            step, part = divmod(address - isa.PROGRAM_BASE, 8)
            return OKAY, word(self.program[step], part // 4)
        if 0x2000 <= address < 0x3000:
            index, part = divmod(address - isa.PAYLOAD_BASE, 16)
            return OKAY, word(self.payload[index], part // 4)
        if 0x3000 <= address < 0x3080:
            index, part = divmod(address - isa.RF_BASE, 16)
            return OKAY, word(self.rf[index], part // 4)
        if 0x4000 <= address < 0x7000:
            macro, offset = divmod(address - isa.TABLE_BASE, 0x400)
            table, lane = divmod(macro, 4)
            if lane >= self.lanes:
                return SLVERR, 0
            value = self.tables[table].memory[lane][offset // 4]
            if value is None:
                raise ProgramError("host reads table entry never written")
            return OKAY, value
        return SLVERR, 0

    def _register_map(self):
        """address -> (getter, setter or None, halted only)"""
        regs = {
            isa.REG_ID: (lambda: 0x42500100 | self.lanes, None, False),
            isa.REG_START_PC: (lambda: self.start_pc, self._set("start_pc", 0x7F), True),
            isa.REG_LA_POLY: (lambda: self.la_poly, self._set_poly, True),
            isa.REG_LA_PERM_LO: (lambda: self.la_perm & M32, self._set_perm(0), True),
            isa.REG_LA_PERM_HI: (lambda: self.la_perm >> 32, self._set_perm(1), True),
            isa.REG_CRC_CTRL: (lambda: self.crc_reflected | (self.crc_width << 1),
                               self._set_crc_ctrl, True),
            isa.REG_CRC_INIT: (lambda: self.crc_init, self._set("crc_init", M32), True),
            isa.REG_CRC_XOROUT: (lambda: self.crc_xorout, self._set("crc_xorout", M32), True),
            isa.REG_CRC_FRAMES: (lambda: self.crc_frames, None, False),
            isa.REG_CRC_LAST: (lambda: self.crc_last, None, False),
        }
        for loop in range(4):
            regs[isa.loop_start_address(loop)] = (
                lambda l=loop: self.loop_start[l], self._set_list(self.loop_start, loop, 0x7F), True)
            regs[isa.loop_count_address(loop)] = (
                lambda l=loop: self.loop_count[l], self._set_list(self.loop_count, loop, 0xFFFF), True)
        for agu in range(4):
            for part in range(4):
                regs[isa.agu_address(agu, part)] = (
                    lambda a=agu, p=part: self.agu[a][p], self._set_list(self.agu[agu], part, 0xFF), True)
        for layer in range(5):
            for index in range(8):
                for half in range(2):
                    regs[isa.config_address(layer, index) + 4 * half] = (
                        lambda l=layer, i=index, h=half: word(self.configs[l][i], h),
                        self._set_config(layer, index, half), True)
        return regs

    def _set(self, name, mask):
        return lambda v: setattr(self, name, v & mask)

    @staticmethod
    def _set_list(target, index, mask):
        def setter(v):
            target[index] = v & mask
        return setter

    def _set_poly(self, v):
        self.la_poly = v & M8
        self.poly_ready = self.cycle + POLY_CYCLES

    def _set_perm(self, half):
        def setter(v):
            shift = 32 * half
            self.la_perm = (self.la_perm & ~(M32 << shift)) | (v << shift)
        return setter

    def _set_crc_ctrl(self, v):
        self.crc_reflected = v & 1
        self.crc_width = (v >> 1) & 3

    def _set_config(self, layer, index, half):
        def setter(v):
            shift = 32 * half
            value = (self.configs[layer][index] & ~(M32 << shift)) | (v << shift)
            self.configs[layer][index] = value
            self.decoded[layer][index] = isa.CONFIG_CLASSES[layer].decode(value)
        return setter

    def _register_write(self, address, data):
        if address == isa.REG_CTRL:
            if data & isa.CTRL_CRC_CLEAR and self.running:
                return SLVERR
            self.crc_stream = (data >> 2) & 1
            self.irq_en = (data >> 3) & 1
            if data & isa.CTRL_CRC_CLEAR:
                self.funnel.clear()
                self.crc_frame_start = True
            if data & isa.CTRL_START and not self.running:
                self._start()
            elif data & isa.CTRL_HALT and self.running and self.fetching:
                self.halt_request = 1
            return OKAY
        if address == isa.REG_STATUS:
            if data & isa.STATUS_DONE:
                self.done = 0
            return OKAY
        entry = self._registers().get(address)
        if entry is None:
            return SLVERR
        _getter, setter, halted_only = entry
        if setter is None:
            return SLVERR
        if halted_only and self.running:
            return SLVERR
        setter(data)
        return OKAY

    def _register_read(self, address):
        if address == isa.REG_CTRL:
            return OKAY, (self.crc_stream << 2) | (self.irq_en << 3)
        if address == isa.REG_STATUS:
            return OKAY, self.running | (self.done << 1) | (self.pc << 8)
        entry = self._registers().get(address)
        if entry is None:
            return SLVERR, 0
        return OKAY, entry[0]()

    def _registers(self):
        regs = getattr(self, "_register_cache", None)
        if regs is None:
            regs = self._register_map()
            self._register_cache = regs
        return regs

    @property
    def irq(self):
        return self.done & self.irq_en

    def _start(self):
        self.running = 1
        self.fetching = 1
        self.pc = self.start_pc
        self.loop_counter = list(self.loop_count)
        self.repeat_left = None
        self.issue_from = self.cycle + 2
        self.halt_request = 0
        self.last_issue = None
        self.stop_cycle = None

    # -------------------------------------------------------------------------
    # Streams
    # -------------------------------------------------------------------------

    def send(self, data, keep=0xFFFF, last=0):
        self.input_beats.append(Beat(data, keep, last, "input"))

    def _tready(self):
        if self.crc_stream:
            return len(self.funnel) < FUNNEL_BEATS
        return len(self.skid) < SKID_ENTRIES

    def _free_entries(self):
        return QUEUE_ENTRIES - len(self.queue) - self.claims

    def _in_available(self):
        return not self.crc_stream and any(not entry[1] for entry in self.skid)

    # -------------------------------------------------------------------------
    # Hazard bookkeeping
    # -------------------------------------------------------------------------

    def _check(self, resource, issue, what):
        if issue < self.ready.get(resource, 0):
            raise ProgramError("step issued at cycle %d (pc %s) reads %s before its latency (%s)"
                               % (issue, self.executing["pc"] if self.executing else "?",
                                  "/".join(str(x) for x in resource) if isinstance(resource, tuple)
                                  else resource, what))

    def _produce(self, resource, issue, latency):
        self.ready[resource] = max(self.ready.get(resource, 0), issue + latency)

    # -------------------------------------------------------------------------
    # Clock
    # -------------------------------------------------------------------------

    def tick(self):
        t = self.cycle
        writes = []
        self._s_edges.clear()

        self._reduce(writes)
        self._payload_return(writes)
        self._zuc_second(writes)
        self._crc_result(writes)
        issued = self._sequencer(t)
        self._execute(t, writes)

        tready = self._tready()
        valid = bool(self.input_beats) and (self.input_valid is None or self.input_valid(t))
        accepted = self.input_beats.popleft() if valid and tready else None

        popped = None
        if self.queue and (self.output_ready is None or self.output_ready(t)):
            popped = self.queue.popleft()

        for action in writes:
            action()

        if accepted is not None:
            if self.crc_stream:
                self._funnel_accept(accepted)
            else:
                self.skid.append([accepted, False])
        if popped is not None:
            popped.cycle = t
            self.outputs.append(popped)
        for beat in sorted(self.pushes, key=lambda b: b.kind != "crc"):
            self.queue.append(beat)
            self.claims -= 1
        self.pushes = []
        if len(self.queue) > QUEUE_ENTRIES or self.claims < 0:
            raise ProgramError("output queue overflow")

        self.executing = issued
        if self.running and not self.fetching and self._drained(t):
            self.running = 0
            self.done = 1
        self.cycle = t + 1

    def _drained(self, t):
        last = self.last_issue if self.last_issue is not None else self.stop_cycle
        end = max(last + DRAIN_CYCLES, self.stop_cycle + 1)
        return t + 1 >= end and not self.reducing and self.pb_return is None and self.zuc_pending is None

    # -------------------------------------------------------------------------
    # Sequencer
    # -------------------------------------------------------------------------

    def _sequencer(self, t):
        if not (self.running and self.fetching) or t < self.issue_from:
            if self.running and self.fetching and self.halt_request:
                self._stop(t)
            return None
        word = self.program[self.pc]
        step = _decode_step(word)
        pbop = step.pbop
        waiting = False
        if pbop in (isa.PB_IN_WRITE, isa.PB_IN_REG):
            if self.crc_stream:
                waiting = True
            elif not self._in_available():
                waiting = True
        elif pbop in (isa.PB_OUT_READ, isa.PB_OUT_DIRECT):
            if self._free_entries() < 2:
                waiting = True
        if waiting:
            self.bubbles += 1
            if self.halt_request:
                self._stop(t)
            return None

        if pbop in (isa.PB_IN_WRITE, isa.PB_IN_REG):
            for entry in self.skid:
                if not entry[1]:
                    entry[1] = True
                    break
        if pbop in (isa.PB_OUT_READ, isa.PB_OUT_DIRECT):
            self.claims += 1
        pc = self.pc
        self.last_issue = t
        self.issued += 1
        if self.trace is not None:
            self.trace.append((t, pc))

        if self.repeat_left is None:
            self.repeat_left = step.repeat
        if self.repeat_left > 0:
            self.repeat_left -= 1
        else:
            self.repeat_left = None
            self._next_pc(step)
        if self.halt_request:
            self._stop(t)
        return {"pc": pc, "step": step, "issue": t}

    def _next_pc(self, step):
        if step.halt:
            self._stop(self.cycle)
            return
        if step.loop >= 4:
            loop = step.loop - 4
            if self.loop_counter[loop] == 0:
                self.loop_counter[loop] = self.loop_count[loop]
                self.pc = (self.pc + 1) % 128
            else:
                if self.loop_count[loop] != 0xFFFF:
                    self.loop_counter[loop] -= 1
                self.pc = self.loop_start[loop]
            return
        if step.loop:
            raise ProgramError("reserved LOOP value %d" % step.loop)
        self.pc = (self.pc + 1) % 128

    def _stop(self, t):
        self.fetching = 0
        self.halt_request = 0
        self.repeat_left = None
        if self.stop_cycle is None or self.stop_cycle < t:
            self.stop_cycle = t

    # -------------------------------------------------------------------------
    # Execute cycle
    # -------------------------------------------------------------------------

    def _inputs(self, layer_index, in_sel, rf_data):
        """Value of a layer's in_sel input at the start of the execute cycle."""
        order = (self.t1, self.la, self.t2, self.lb, self.t3)
        if in_sel <= 2:
            if layer_index == 0:
                return 0, None
            unit = order[layer_index - 1]
            return unit.exports()[in_sel], (layer_index - 1, in_sel)
        if in_sel == isa.IN_RF:
            return rf_data, None
        if in_sel == isa.IN_PBR:
            return self.pbr, "PBR"
        if in_sel == isa.IN_SIR:
            return self.sir, None
        if in_sel == isa.IN_SUCC_E0:
            if layer_index == 4:
                return 0, None
            return order[layer_index + 1].exports()[0], (layer_index + 1, 0)
        return order[layer_index].exports()[0], (layer_index, 0)

    def _check_export(self, source, issue):
        if source is None:
            return
        if source == "PBR":
            self._check("PBR", issue, "PBR")
            return
        layer, which = source
        if layer in (0, 2, 4) and which in (0, 1):
            self._check(("R", layer, which), issue, isa.LAYER_NAMES[layer] + ".E%d" % which)

    def _export_value(self, code, issue):
        """DS and WS codes 0 to 6."""
        layer, which = ((0, 0), (1, 0), (2, 0), (2, 1), (3, 0), (4, 0), (4, 1))[code]
        self._check_export((layer, which), issue)
        unit = (self.t1, self.la, self.t2, self.lb, self.t3)[layer]
        return unit.exports()[which]

    def _execute(self, t, writes):
        ex = self.executing
        if ex is None:
            return
        step = ex["step"]
        issue = ex["issue"]

        # register file read ports
        cfg_t1 = self.decoded[0][step.t1_cfg] if step.t1_en else None
        cfg_la = self.decoded[1][step.la_cfg] if step.la_en else None
        cfg_t2 = self.decoded[2][step.t2_cfg] if step.t2_en else None
        cfg_lb = self.decoded[3][step.lb_cfg] if step.lb_en else None
        cfg_t3 = self.decoded[4][step.t3_cfg] if step.t3_en else None
        port0 = self._port(cfg_t1, cfg_la)
        port1 = self._port(cfg_t2, cfg_lb)
        if cfg_t3 is not None and cfg_t3.in_sel == isa.IN_RF:
            port2 = self.rf[cfg_t3.raddr]
        else:
            port2 = self.rf[step.ra2]

        # layers
        if cfg_t1 is not None:
            if cfg_t1.crc:
                self._crc_group(t, writes)
            else:
                self._table_pass(0, self.t1, cfg_t1, 0, 0, port0, issue, writes)
        if cfg_la is not None:
            self._logic_a(cfg_la, port0, issue, t, writes)
        if cfg_t2 is not None:
            self._table_pass(2, self.t2, cfg_t2, step.t2_col, step.t2_blk, port1, issue, writes)
        if cfg_lb is not None:
            self._logic_b(cfg_lb, port1, issue, writes)
        if cfg_t3 is not None:
            self._table_pass(4, self.t3, cfg_t3, step.t3_col, step.t3_blk, port2, issue, writes)

        # register file writes, port 1 last so that it wins
        for enable, address, source in ((step.we0, step.wa0, step.ws0), (step.we1, step.wa1, step.ws1)):
            if enable:
                if source == isa.WS_PBR:
                    self._check("PBR", issue, "WS PBR")
                    value = self.pbr
                else:
                    value = self._export_value(source, issue)
                writes.append(lambda a=address, v=value: self.rf.__setitem__(a, v))

        # payload buffer and streams
        pbop = step.pbop
        if pbop in (isa.PB_NONE, 7):
            return
        if pbop == isa.PB_IN_REG:
            beat = self._take_skid()
            writes.append(lambda v=beat.data: setattr(self, "sir", v))
            return
        agu = self.agu[step.agu]
        address = agu[0]
        writes.append(lambda a=agu: self._advance(a))
        if pbop == isa.PB_READ:
            self.pb_return = ("PBR", self.payload[address])
            self._produce("PBR", issue, 2)
        elif pbop == isa.PB_WRITE:
            value = self._data_source(step, port2, issue)
            writes.append(lambda a=address, v=value: self.payload.__setitem__(a, v))
        elif pbop == isa.PB_IN_WRITE:
            beat = self._take_skid()
            writes.append(lambda a=address, v=beat.data: self.payload.__setitem__(a, v))
        elif pbop == isa.PB_OUT_READ:
            self.pb_return = ("OUT", Beat(self.payload[address], 0xFFFF, step.last))
        elif pbop == isa.PB_OUT_DIRECT:
            value = self._data_source(step, port2, issue)
            self.pb_return = ("OUT", Beat(value, 0xFFFF, step.last))

    def _data_source(self, step, port2, issue):
        if step.ds == isa.DS_RF:
            return port2
        return self._export_value(step.ds, issue)

    def _take_skid(self):
        entry = self.skid.popleft()
        if not entry[1]:
            raise ProgramError("stream beat consumed without a claim")
        return entry[0]

    @staticmethod
    def _advance(agu):
        ptr, start, end, step = agu
        agu[0] = start if ptr == end else (ptr + step) & 0xFF

    def _port(self, table_cfg, logic_cfg):
        table_wants = table_cfg is not None and table_cfg.in_sel == isa.IN_RF
        logic_wants = logic_cfg is not None and logic_cfg.in_sel == isa.IN_RF
        if table_wants:
            return self.rf[table_cfg.raddr]
        if logic_wants:
            return self.rf[logic_cfg.raddr]
        return 0

    # -------------------------------------------------------------------------
    # Table layers
    # -------------------------------------------------------------------------

    def _table_pass(self, layer_index, layer, cfg, col, blk, rf_data, issue, writes):
        if cfg.crc:
            raise ProgramError("%s configuration sets crc" % layer.name)
        active = [i for i in range(self.lanes) if cfg.lanes[i].mask]
        uses_input = cfg.kload or cfg.bload or cfg.sload or (active and cfg.src)
        value = 0
        if uses_input:
            value, source = self._inputs(layer_index, cfg.in_sel, rf_data)
            self._check_export(source, issue)
        if active:
            if cfg.src:
                source_bytes = to_bytes(value)
            else:
                self._check(("S", layer_index, blk), issue, layer.name + ".S")
                source_bytes = to_bytes(layer.s[blk])
            key_bytes = to_bytes(layer.k) if cfg.xork else None
            words = []
            for i in active:
                lane = cfg.lanes[i]
                x = (lane.xsel + 4 * col) % 16
                index = source_bytes[x] ^ (key_bytes[x] if key_bytes else 0)
                w = layer.lookup(i, index)
                w = rotl32(w, 8 * lane.rot)
                mask = 0
                for j in range(4):
                    if lane.mask >> j & 1:
                        mask |= 0xFF << (8 * j)
                w &= mask
                d = lane.dest if cfg.colmode else (lane.dest + col) % 4
                words.append((d, w))
            self._produce(("R", layer_index, blk), issue, 2)
        else:
            words = []
        commit = cfg.commit and col == 3
        if commit:
            self._produce(("S", layer_index, blk), issue, 2)
        if words or commit:
            self.reducing.append((layer, words, cfg.red, blk, commit))
        if cfg.kload:
            writes.append(lambda v=value: setattr(layer, "k", v))
        if cfg.bload:
            writes.append(lambda v=value: setattr(layer, "b", v))
        if cfg.sload:
            self._produce(("S", layer_index, blk), issue, 1)
            self._s_write(layer, blk)
            writes.append(lambda v=value, b=blk: layer.s.__setitem__(b, v))

    def _s_write(self, layer, blk):
        key = (layer.name, blk, self.cycle)
        if key in self._s_edges:
            raise ProgramError("%s.S%d loaded and committed at the same edge" % (layer.name, blk))
        self._s_edges.add(key)

    def _reduce(self, writes):
        due = self.reducing
        self.reducing = []
        for layer, words, red, blk, commit in due:
            result = layer.r[blk]
            columns = {}
            for d, w in words:
                columns[d] = columns.get(d, 0) ^ w
            base = (0, layer.k, layer.r[blk], layer.b)[red]
            for d, w in columns.items():
                result = (result & ~(M32 << (32 * d))) | ((w ^ word(base, d)) << (32 * d))
            writes.append(lambda l=layer, b=blk, v=result: l.r.__setitem__(b, v))
            if commit:
                self._s_write(layer, blk)
                writes.append(lambda l=layer, b=blk, v=result: l.s.__setitem__(b, v))

    # -------------------------------------------------------------------------
    # CRC on T1
    # -------------------------------------------------------------------------

    def _funnel_accept(self, beat):
        keep = beat.keep
        if beat.last:
            count = 0
            while count < 16 and keep >> count & 1:
                count += 1
            if keep != (1 << count) - 1 or count == 0:
                raise ProgramError("last beat tkeep %04x not contiguous from bit 0" % keep)
        else:
            if keep != 0xFFFF:
                raise ProgramError("beat tkeep %04x before the frame end" % keep)
            count = 16
        data = list(beat.data.to_bytes(16, "little"))[:count]
        self.funnel.append([data, beat.last])

    def _crc_group(self, t, writes):
        if not self.funnel:
            return
        held = []
        last = False
        for data, frame_last in self.funnel:
            held.extend(data)
            if frame_last:
                last = True
                break
            if len(held) >= self.lanes:
                break
        k = min(self.lanes, len(held))
        group_last = last and k == len(held)
        if group_last and self._free_entries() < 1:
            return
        group = held[:k]
        reg = self.crc_init if self.crc_frame_start else self.crc_register
        new = 0
        for i, byte in enumerate(group):
            if self.crc_reflected:
                cb = (reg >> (8 * i)) & M8
            else:
                cb = (reg >> (24 - 8 * i)) & M8
            new ^= self.t1.lookup(self.lanes - k + i, byte ^ cb)
        if self.crc_reflected:
            new ^= reg >> (8 * k) if k < 4 else 0
        else:
            new ^= (reg << (8 * k)) & M32
        # bytes leave the funnel at once so that the input handshake sees the space
        remaining = k
        while remaining:
            data = self.funnel[0][0]
            take = min(remaining, len(data))
            del data[:take]
            remaining -= take
            if not data:
                self.funnel.popleft()
        self.crc_register = new
        self.crc_frame_start = group_last
        if group_last:
            self.claims += 1
            width = CRC_WIDTHS[self.crc_width]
            value = new if self.crc_reflected else new >> (32 - width)
            value = (value ^ self.crc_xorout) & ((1 << width) - 1)
            self.crc_result_pending = value

    def _crc_result(self, writes):
        value = self.crc_result_pending
        if value is None:
            return
        self.crc_result_pending = None
        self.pushes.append(Beat(value, 0x000F, 1, "crc"))

        def record(v=value):
            self.crc_last = v
            self.crc_frames = (self.crc_frames + 1) & M32
        writes.append(record)

    # -------------------------------------------------------------------------
    # Payload read return and output push
    # -------------------------------------------------------------------------

    def _payload_return(self, writes):
        pending = self.pb_return
        if pending is None:
            return
        self.pb_return = None
        kind, value = pending
        if kind == "PBR":
            writes.append(lambda v=value: setattr(self, "pbr", v))
        else:
            self.pushes.append(value)

    # -------------------------------------------------------------------------
    # Layer LA
    # -------------------------------------------------------------------------

    def _logic_a(self, cfg, rf_data, issue, t, writes):
        la = self.la
        if t < self.poly_ready:
            raise ProgramError("LA runs within %d cycles of an LA_POLY write" % POLY_CYCLES)
        op = cfg.op
        needs_input = op not in (isa.LA_MACB, isa.LA_MULO) or cfg.kload or cfg.cload or cfg.bload
        value = 0
        if needs_input:
            value, source = self._inputs(1, cfg.in_sel, rf_data)
            self._check_export(source, issue)
        table = mul_table(self.la_poly)

        def mul_bytes(a, b):
            x = to_bytes(a)
            y = to_bytes(b)
            return from_bytes([table[x[j] * 256 + y[j]] for j in range(16)])

        new_b = None
        if op == isa.LA_PASS:
            result = value
        elif op == isa.LA_XORK:
            result = value ^ la.k
        elif op == isa.LA_MIX:
            result = _mix(value, (2, 3, 1, 1))
        elif op == isa.LA_INVMIX:
            result = _mix(value, (0x0E, 0x0B, 0x0D, 0x09))
        elif op == isa.LA_MULC:
            result = mul_bytes(value, la.c)
        elif op == isa.LA_MACC:
            result = mul_bytes(la.o, la.c) ^ value
        elif op == isa.LA_MACB:
            result = mul_bytes(la.o, la.c) ^ bcast(la.b & M8)
            new_b = la.b >> 8
        elif op == isa.LA_MULK:
            result = mul_bytes(value, la.k)
        elif op == isa.LA_SCALE:
            result = mul_bytes(value, bcast(to_bytes(la.k)[cfg.bsel]))
        elif op == isa.LA_DOT:
            x = to_bytes(value)
            y = to_bytes(la.k)
            acc = 0
            for j in range(16):
                acc ^= table[x[j] * 256 + y[j]]
            result = bcast(acc)
        elif op == isa.LA_SHR:
            result = (((la.b << 128) | value) >> (8 * cfg.bsel)) & M128
        elif op == isa.LA_PERM:
            x = to_bytes(value)
            result = from_bytes([x[(self.la_perm >> (4 * j)) & 0xF] for j in range(16)])
        elif op == isa.LA_XORO:
            result = la.o ^ value
        elif op == isa.LA_SUMB:
            acc = 0
            for byte in to_bytes(value):
                acc ^= byte
            result = bcast(acc)
        elif op == isa.LA_SELNZ:
            x = to_bytes(value)
            o = to_bytes(la.o)
            k = to_bytes(la.k)
            result = from_bytes([x[j] if k[j] else o[j] for j in range(16)])
        else:
            result = mul_bytes(la.o, la.c)
        if cfg.kxor:
            result ^= la.k
        mask = 0
        for j in range(16):
            if cfg.bmask >> j & 1:
                mask |= 0xFF << (8 * j)
        new_o = (la.o & ~mask) | (result & mask)
        writes.append(lambda v=new_o: setattr(la, "o", v))
        if cfg.kload:
            writes.append(lambda v=value: setattr(la, "k", v))
        if cfg.cload:
            writes.append(lambda v=value: setattr(la, "c", v))
        if cfg.bload:
            writes.append(lambda v=value: setattr(la, "b", v))
        elif new_b is not None:
            writes.append(lambda v=new_b: setattr(la, "b", v))

    # -------------------------------------------------------------------------
    # Layer LB
    # -------------------------------------------------------------------------

    def _logic_b(self, cfg, rf_data, issue, writes):
        lb = self.lb
        op = cfg.op
        # reserved codes 7 and 15 act as PASS
        if op in (7, 15):
            op = isa.LB_PASS
        uses_input = op in (isa.LB_PASS, isa.LB_XOR, isa.LB_AND, isa.LB_ADD32, isa.LB_XORO,
                            isa.LB_NZMASK, isa.LB_SELK, isa.LB_LFSR_LOAD, isa.LB_FSM_LOAD,
                            isa.LB_ZUC_UPD, isa.LB_SNOW_UPD) or cfg.kload or cfg.bload
        value = 0
        if uses_input:
            value, source = self._inputs(3, cfg.in_sel, rf_data)
            self._check_export(source, issue)
        if op in (isa.LB_ZUC_F, isa.LB_ZUC_UPD, isa.LB_SNOW_F, isa.LB_SNOW_UPD, isa.LB_LFSR_READ):
            self._check("LFSR", issue, "LB cells")
        if op == isa.LB_LFSR_LOAD and self.ready.get("LFSR", 0) > issue:
            raise ProgramError("LFSR_LOAD during a ZUC_UPD")
        cells = lb.cells
        new_o = None
        if op == isa.LB_PASS:
            new_o = value
        elif op == isa.LB_XOR:
            new_o = value ^ lb.k
        elif op == isa.LB_AND:
            new_o = value & lb.k
        elif op == isa.LB_ADD32:
            new_o = from_words([(word(value, i) + word(lb.k, i)) & M32 for i in range(4)])
        elif op == isa.LB_XORO:
            new_o = lb.o ^ value
        elif op == isa.LB_NZMASK:
            new_o = from_bytes([0xFF if b else 0 for b in to_bytes(value)])
        elif op == isa.LB_SELK:
            new_o = (value & lb.k) | (lb.o & ~lb.k & M128)
        elif op == isa.LB_LFSR_LOAD:
            q = cfg.quarter

            def load(v=value, q=q):
                for i in range(4):
                    lb.cells[4 * q + i] = word(v, i)
            writes.append(load)
        elif op == isa.LB_FSM_LOAD:
            writes.append(lambda v=value: self._fsm_load(v))
        elif op == isa.LB_ZUC_F:
            c = [x & M31 for x in cells]
            x0 = (((c[15] >> 15) & 0xFFFF) << 16) | (c[14] & 0xFFFF)
            x1 = ((c[11] & 0xFFFF) << 16) | ((c[9] >> 15) & 0xFFFF)
            x2 = ((c[7] & 0xFFFF) << 16) | ((c[5] >> 15) & 0xFFFF)
            x3 = ((c[2] & 0xFFFF) << 16) | ((c[0] >> 15) & 0xFFFF)
            w = ((x0 ^ lb.r1) + lb.r2) & M32
            w1 = (lb.r1 + x1) & M32
            w2 = lb.r2 ^ x2
            u = zuc.L1(((w1 << 16) | (w2 >> 16)) & M32)
            v = zuc.L2(((w2 << 16) | (w1 >> 16)) & M32)
            new_o = from_words([w ^ x3, u, v, w])
            writes.append(lambda w=w: setattr(lb, "wreg", w))
        elif op == isa.LB_ZUC_UPD:
            writes.append(lambda v=value: self._set_r12(v))
            c = [x & M31 for x in cells]
            s16 = zuc.lfsr_next(c)
            if cfg.init:
                s16 = zuc._add31(s16, lb.wreg >> 1)
            if s16 == 0:
                s16 = M31
            self.zuc_pending = s16
            self._produce("LFSR", issue, 2)
        elif op == isa.LB_SNOW_F:
            f = ((cells[15] + lb.r1) & M32) ^ lb.r2
            top = ((cells[0] >> 24) << 24) | (cells[11] & M8)
            new_o = from_words([f ^ cells[0], lb.r1, lb.r2, top])
            rreg = (lb.r2 + (lb.r3 ^ cells[5])) & M32
            writes.append(lambda f=f, r=rreg: (setattr(lb, "wreg", f), setattr(lb, "rreg", r)))
        elif op == isa.LB_SNOW_UPD:
            w = [word(value, i) for i in range(4)]
            v = ((cells[0] << 8) & M32) ^ w[2] ^ cells[2] ^ (cells[11] >> 8) ^ w[3]
            if cfg.init:
                v ^= lb.wreg

            def update(w=w, v=v):
                lb.r3 = w[1]
                lb.r2 = w[0]
                lb.r1 = lb.rreg
                lb.cells[:] = lb.cells[1:] + [v]
            writes.append(update)
        elif op == isa.LB_LFSR_READ:
            q = cfg.quarter
            new_o = from_words(cells[4 * q:4 * q + 4])
        if new_o is not None:
            writes.append(lambda v=new_o: setattr(lb, "o", v))
        if cfg.kload:
            writes.append(lambda v=value: setattr(lb, "k", v))
        if cfg.bload:
            writes.append(lambda v=value: setattr(lb, "b", v))

    def _fsm_load(self, value):
        self.lb.r1 = word(value, 0)
        self.lb.r2 = word(value, 1)
        self.lb.r3 = word(value, 2)

    def _set_r12(self, value):
        self.lb.r1 = word(value, 0)
        self.lb.r2 = word(value, 1)

    def _zuc_second(self, writes):
        s16 = self.zuc_pending
        if s16 is None:
            return
        self.zuc_pending = None

        def shift():
            self.lb.cells[:] = self.lb.cells[1:] + [s16]
        writes.append(shift)

    # -------------------------------------------------------------------------
    # Running
    # -------------------------------------------------------------------------

    def run(self, cycles):
        for _ in range(cycles):
            self.tick()

    def run_until_halted(self, limit=1000000):
        start = self.cycle
        while self.running:
            if self.cycle - start > limit:
                raise ProgramError("program did not halt within %d cycles" % limit)
            self.tick()
        return self.cycle - start

    def run_until(self, condition, limit=1000000):
        start = self.cycle
        while not condition():
            if self.cycle - start > limit:
                raise ProgramError("condition not reached within %d cycles" % limit)
            self.tick()
        return self.cycle - start

    def copy(self):
        """Independent engine in the same state, without stream hooks."""
        hooks = (self.input_valid, self.output_ready, self.trace)
        self.input_valid = self.output_ready = self.trace = None
        cache = self._register_cache
        self._register_cache = None
        try:
            twin = copy.deepcopy(self)
        finally:
            self.input_valid, self.output_ready, self.trace = hooks
            self._register_cache = cache
        return twin

    def idle_output(self):
        return not self.queue and self.claims == 0 and self.crc_result_pending is None


_STEP_CACHE = {}


def _decode_step(word):
    step = _STEP_CACHE.get(word)
    if step is None:
        step = isa.Step.decode(word)
        _STEP_CACHE[word] = step
    return step
