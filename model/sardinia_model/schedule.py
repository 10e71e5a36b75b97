from .hexio import CaseError

OP_WRITE = 0x01
OP_READ = 0x02
OP_COLLIDE = 0x03
OP_CORE_RESET = 0x10
OP_AXI_RESET = 0x11
OP_TEST_MODE = 0x12
OP_END = 0xFE

CELL_SPACING = 2
SAME_TUNER_GAP = 32
SAMPLE_SPACING = 16


class Burst:
    def __init__(self, tuner, symbol, cells, cycles):
        self.tuner = tuner
        self.symbol = symbol
        self.cells = cells              # [(carrier, i, q)]
        self.cycles = cycles            # one per cell

    @property
    def start(self):
        return self.cycles[0]

    @property
    def end(self):
        return self.cycles[-1]


class Schedule:
    def __init__(self):
        self.now = 0
        self.control = []               # (cycle, op, arg, second, data)
        self.samples = []               # (cycle, tuner, i, q)
        self.bursts = []
        self.last_cell = None
        self.last_end = [None, None]

    # CURSOR
    def at(self, cycle):
        self.now = cycle
        return self

    def wait(self, cycles):
        self.now += cycles
        return self

    # CELLS
    def burst(self, tuner, symbol, cells, start=None, cycles=None, check=True):
        if start is None:
            start = self.now
        if cycles is None:
            cycles = [start + CELL_SPACING * index for index in range(len(cells))]
        if check:
            if self.last_cell is not None and cycles[0] < self.last_cell + CELL_SPACING:
                raise CaseError("burst at %d overlaps the previous burst" % cycles[0])
            last = self.last_end[tuner]
            if last is not None and cycles[0] - last < SAME_TUNER_GAP:
                raise CaseError("tuner %d bursts %d apart at %d" % (tuner, cycles[0] - last, cycles[0]))
        burst = Burst(tuner, symbol & 31, cells, cycles)
        self.bursts.append(burst)
        self.last_cell = max(self.last_cell or 0, cycles[-1])
        self.last_end[tuner] = cycles[-1]
        self.now = cycles[-1] + CELL_SPACING
        return burst

    def earliest_burst(self, tuner):
        cycle = self.now
        if self.last_cell is not None:
            cycle = max(cycle, self.last_cell + CELL_SPACING)
        last = self.last_end[tuner]
        if last is not None:
            cycle = max(cycle, last + SAME_TUNER_GAP)
        return cycle

    # SAMPLES
    def sample(self, cycle, tuner, i, q):
        self.samples.append((cycle, tuner, i, q))

    def check_samples(self):
        ordered = sorted(self.samples)
        for before, after in zip(ordered, ordered[1:]):
            if after[0] - before[0] < SAMPLE_SPACING:
                raise CaseError("samples %d apart at %d" % (after[0] - before[0], after[0]))

    # CONTROL
    def op(self, op, arg=0, second=0, data=0, cycle=None):
        if cycle is None:
            cycle = self.now
        self.control.append((cycle, op, arg, second, data))
        return cycle

    def write(self, address, data, error=False, cycle=None, spacing=16, delays=(0, 0, 0), strobe=0):
        arg = address | (1 if error else 0) | (delays[0] << 12) | (delays[1] << 16) | (delays[2] << 20)
        moves = cycle is None
        cycle = self.op(OP_WRITE, arg, strobe, data, cycle)
        if moves:
            self.now = max(self.now, cycle + spacing)
        return cycle

    def read(self, address, data, check_mask=0xFFFFFFFF, cycle=None, spacing=16, delays=(0, 0)):
        arg = address | (delays[0] << 12) | (delays[1] << 20)
        moves = cycle is None
        cycle = self.op(OP_READ, arg, check_mask, data, cycle)
        if moves:
            self.now = max(self.now, cycle + spacing)
        return cycle

    def collide(self, address, data, expected, cycle=None, spacing=16):
        moves = cycle is None
        cycle = self.op(OP_COLLIDE, address, expected, data, cycle)
        if moves:
            self.now = max(self.now, cycle + spacing)
        return cycle

    def core_reset(self, length, cycle=None):
        return self.op(OP_CORE_RESET, length, cycle=cycle)

    def axi_reset(self, length, cycle=None):
        return self.op(OP_AXI_RESET, length, cycle=cycle)

    def test_mode(self, value, cycle=None):
        return self.op(OP_TEST_MODE, data=value & 1, cycle=cycle)

    def end(self, cycle=None):
        if cycle is None:
            cycle = self.now
        self.op(OP_END, cycle=cycle)
        return cycle

    def duration(self):
        ends = [entry[0] for entry in self.control if entry[1] == OP_END]
        if not ends:
            raise CaseError("schedule has no end")
        return ends[-1]
