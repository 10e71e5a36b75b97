import drm_tables as drm

from . import events
from .modes import fac_first_carrier

STEPS = drm.FAC_BLOCK_BITS + drm.TAIL_BITS
KEPT = ((0, 1), (0,), (0, 1))           # branches kept at step n mod 3
COMPLETE_DELAY = 6
VALID_DELAY = 162
IDLE_DELAY = 161
BUFFER_BUSY = 78


def transition_outputs():
    table = []
    for state in range(64):
        row = []
        for bit in (0, 1):
            register = (bit << 6) | state
            outputs = []
            for generator in drm.GENERATORS_OCTAL:
                outputs.append(bin(generator & register).count("1") & 1)
            row.append(outputs)
        table.append(row)
    return table


TRANSITIONS = transition_outputs()


def soft_value(value, shift):
    return max(-7, min(7, value >> shift))


def viterbi(slots):
    """Decodes 130 soft values in coded-bit order into the block bits a(0) to a(71)."""
    metrics = [0] * 64
    decisions = []
    for step in range(STEPS):
        group = step // 3
        phase = step % 3
        soft = [0, 0, 0, 0]
        kept = [False] * 4
        if phase == 0:
            soft[0], soft[1] = slots[5 * group], slots[5 * group + 1]
            kept[0] = kept[1] = True
        elif phase == 1:
            soft[0] = slots[5 * group + 2]
            kept[0] = True
        else:
            soft[0], soft[1] = slots[5 * group + 3], slots[5 * group + 4]
            kept[0] = kept[1] = True

        def branch_metric(outputs):
            total = 0
            for branch in range(4):
                if kept[branch]:
                    total += 7 - soft[branch] if outputs[branch] == 0 else 7 + soft[branch]
            return total

        new_metrics = [0] * 64
        word = 0
        for state in range(64):
            bit = state >> 5
            low = (state & 31) << 1
            candidates = []
            for predecessor in (low, low | 1):
                outputs = TRANSITIONS[predecessor][bit]
                candidates.append((metrics[predecessor] + branch_metric(outputs)) % 512)
            decision = step >= 6 and ((candidates[1] - candidates[0]) % 512) >= 256
            new_metrics[state] = candidates[1] if decision else candidates[0]
            if decision:
                word |= 1 << state
        metrics = new_metrics
        decisions.append(word)

    state = 0
    bits = [0] * STEPS
    for step in reversed(range(STEPS)):
        bits[step] = state >> 5
        state = ((state & 31) << 1) | ((decisions[step] >> state) & 1)
    return bits[:drm.FAC_BLOCK_BITS]


def descramble(bits):
    sequence = drm.prbs(drm.FAC_BLOCK_BITS)
    word = 0
    for index in range(drm.FAC_BLOCK_BITS):
        word |= (bits[index] ^ sequence[index]) << (71 - index)
    return word


def crc_passes(word):
    data = [(word >> (71 - index)) & 1 for index in range(drm.FAC_DATA_BITS)]
    return drm.crc8(data) == (word & 0xFF)


class Block:
    def __init__(self, tuner, mode, first_cycle):
        self.tuner = tuner
        self.mode = mode
        self.first_cycle = first_cycle
        self.slots = [0] * drm.FAC_CODED_BITS
        self.count = 0
        self.complete_cycle = None


class FacDecoder:
    """FAC front end, Viterbi decoder and CRC with alarms."""

    def __init__(self, core):
        self.core = core
        self.interleaver = drm.interleaver_table(drm.FAC_CODED_BITS, drm.FAC_INTERLEAVER_T0)
        self.reset()

    def reset(self):
        self.collecting = [None, None]
        self.waiting = [None, None]
        self.buffer_busy_until = [-1, -1]
        self.decoder_idle_from = 0
        self.alarm = [0, 0]

    # FRONT END
    def msc_cell(self, cycle, tuner, symbol, carrier, cell_i, cell_q, est_i, est_q):
        mode = self.core.acquisition.mode(tuner)
        if not drm.is_fac_cell(mode, symbol, carrier):
            return
        if self.core.restart_at(tuner, cycle):
            self.collecting[tuner] = None
            return
        if self.waiting[tuner] is not None or cycle <= self.buffer_busy_until[tuner]:
            return
        block = self.collecting[tuner]
        if (symbol, carrier) == drm.fac_cells(mode)[0]:
            block = Block(tuner, mode, cycle)
            self.collecting[tuner] = block
        elif block is None:
            return
        elif carrier == fac_first_carrier(mode, symbol) and block.count != drm.fac_symbol_base(mode, symbol):
            self.collecting[tuner] = None
            return

        shift = 10 + self.core.config.soft_shift
        real = cell_i * est_i + cell_q * est_q
        imaginary = cell_q * est_i - cell_i * est_q
        index = block.count
        block.slots[self.interleaver[2 * index]] = soft_value(real, shift)
        block.slots[self.interleaver[2 * index + 1]] = soft_value(imaginary, shift)
        block.count += 1
        if block.count == drm.FAC_CELLS:
            self.collecting[tuner] = None
            block.complete_cycle = cycle + COMPLETE_DELAY
            self.core.schedule(cycle + COMPLETE_DELAY, events.EDGE, self.complete, block)

    def restart(self, tuner, cycle):
        self.collecting[tuner] = None
        if self.waiting[tuner] is not None and self.waiting[tuner].complete_cycle <= cycle:
            self.waiting[tuner] = None

    def complete(self, cycle, block):
        if self.core.restart_between(block.tuner, block.first_cycle, cycle):
            return
        self.waiting[block.tuner] = block
        self.core.schedule(cycle + 1, events.EDGE, self.take)

    def take(self, cycle):
        if cycle < self.decoder_idle_from:
            return
        ready = [block for block in self.waiting if block is not None and block.complete_cycle < cycle]
        if not ready:
            return
        block = min(ready, key=lambda entry: entry.complete_cycle)
        self.waiting[block.tuner] = None
        self.buffer_busy_until[block.tuner] = cycle + BUFFER_BUSY
        self.decoder_idle_from = cycle + IDLE_DELAY
        self.core.schedule(cycle + IDLE_DELAY, events.EDGE, self.take)
        word = descramble(viterbi(block.slots))
        self.core.schedule(cycle + VALID_DELAY, events.EDGE, self.report, block, word)

    # CRC AND ALARMS
    def report(self, cycle, block, word):
        tuner = block.tuner
        if self.core.restart_between(tuner, block.first_cycle, cycle - 1):
            return
        passed = crc_passes(word)
        self.alarm_set(tuner, cycle, 0 if passed else self.alarm[tuner] | 1)
        self.core.fac_output(cycle, tuner, self.alarm[tuner], word, passed)

    def alarm_event(self, cycle, tuner, bits):
        """A mode-change or loss-of-sync pulse in cycle - 1."""
        self.alarm_set(tuner, cycle, self.alarm[tuner] | bits)

    def alarm_set(self, tuner, cycle, value):
        rising = value & ~self.alarm[tuner]
        self.alarm[tuner] = value
        if rising:
            self.core.alarm_rise(tuner, cycle, rising)
