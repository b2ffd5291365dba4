# =============================================================================
# __init__.py   step programs and their host set-up
# =============================================================================
from .. import isa


class Program:
    """Steps, layer configurations, tables and initial contents of one run."""

    def __init__(self, lanes, name=""):
        self.lanes = lanes
        self.name = name
        self.steps = []
        self.configs = {}
        self.tables = {}
        self.registers = []
        self.payload = {}
        self.rf = {}
        self.start_pc = 0
        self.base = 0

    def config(self, layer, index, config):
        self.configs[(layer, index)] = config
        return index

    def use(self, layer, config):
        """Index of config in the layer, allocated on first use."""
        word = int(config)
        for (l, index), existing in self.configs.items():
            if l == layer and int(existing) == word:
                return index
        used = {index for (l, index) in self.configs if l == layer}
        free = [i for i in range(8) if i not in used]
        if not free:
            raise ValueError("layer %s has no free configuration" % isa.LAYER_NAMES[layer])
        self.configs[(layer, free[0])] = config
        return free[0]

    def table(self, table, lane, words):
        self.tables[(table, lane)] = list(words)

    def register(self, address, value):
        self.registers.append((address, value))

    def add(self, step):
        self.steps.append(step)
        return len(self.steps) - 1

    def loop(self, loop, start, count):
        self.register(isa.loop_start_address(loop), start + self.base)
        self.register(isa.loop_count_address(loop), count)

    def writes(self):
        """Host writes that load everything but the tables."""
        writes = list(self.registers)
        for (layer, index), config in sorted(self.configs.items()):
            writes += isa.config_writes(layer, index, config)
        for index, value in sorted(self.payload.items()):
            writes += isa.payload_writes(index, value)
        for index, value in sorted(self.rf.items()):
            writes += isa.rf_writes(index, value)
        writes += isa.program_writes(self.steps, self.base)
        writes.append((isa.REG_START_PC, self.start_pc + self.base))
        return writes

    def table_writes(self):
        writes = []
        for (table, lane), words in sorted(self.tables.items()):
            if lane < self.lanes:
                writes += isa.table_writes(table, lane, words)
        return writes


class Schedule:
    """Steps placed by index; placing two operations in one step merges them."""

    def __init__(self):
        self.slots = {}

    def at(self, index, **fields):
        step = isa.Step(**fields)
        if index in self.slots:
            step = self.slots[index].merge(step)
        self.slots[index] = step
        return index

    def length(self):
        return max(self.slots) + 1 if self.slots else 0

    def steps(self, length=None):
        length = self.length() if length is None else length
        if self.slots and max(self.slots) >= length:
            raise ValueError("schedule longer than %d steps" % length)
        return [self.slots.get(i, isa.Step()) for i in range(length)]


def concat(program, *parts):
    """Append schedules or step lists; returns the start index of each."""
    starts = []
    for part in parts:
        starts.append(len(program.steps))
        steps = part.steps() if isinstance(part, Schedule) else part
        program.steps.extend(steps)
    if len(program.steps) + program.base > 128:
        raise ValueError("program of %d steps does not fit" % len(program.steps))
    return starts
