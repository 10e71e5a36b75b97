import math

import drm_tables as drm

from . import events
from .modes import carrier_limits, effective_occupancy

LATENCY = 26
LOOKAHEAD = 8
FIRST_VALID = (4, 2, 1, 2)
WEIGHTS = ((0, 51, 102, 154, 205), (0, 85, 171), (0, 128), (0, 85, 171))

QUARTER = [int(math.floor(4096 / math.sqrt(2.0) * math.cos(2 * math.pi * index / 1024) + 0.5))
           for index in range(257)]

# Coefficients in 1/128, window order, by fraction in quarters
TAPS_4 = {
    "normal": ((0, 0, 128, 0), (-5, 35, 105, -7), (-8, 72, 72, -8), (-7, 105, 35, -5)),
    "lower": ((0, 0, 128, 0), (-12, 56, 84, 0), (-16, 96, 48, 0), (-12, 120, 20, 0)),
    "upper": ((0, 128, 0, 0), (20, 120, -12, 0), (48, 96, -16, 0), (84, 56, -12, 0)),
    "last": ((128, 0, 0, 0),),
    "unused": (0, 64, 0, 64),
}
TAPS_3 = {
    "normal": ((0, 128, 0), (20, 120, -12), (48, 96, -16), (84, 56, -12)),
    "lower": ((0, 128, 0), (32, 96, 0), (64, 64, 0), (96, 32, 0)),
    "upper": ((0, 128, 0), (20, 120, -12), (48, 96, -16), (84, 56, -12)),
    "last": ((128, 0, 0),),
    "unused": (64, 0, 64),
}
TAPS_2 = {
    "normal": ((0, 128), (32, 96), (64, 64), (96, 32)),
    "lower": ((0, 128), (32, 96), (64, 64), (96, 32)),
    "upper": ((0, 128), (32, 96), (64, 64), (96, 32)),
    "last": ((128, 0),),
    "unused": (128, 0),
}
TAP_TABLES = {2: TAPS_2, 3: TAPS_3, 4: TAPS_4}


class ModelError(Exception):
    pass


def reference_phase(mode, occupancy, position, carrier):
    """Theta in 1024ths and boost flag of the pilot at a gain-reference position."""
    if position == 0:
        theta = drm.time_ref_phase(mode, carrier)
        if theta is not None:
            return theta, False
    index = drm.freq_ref_index(mode, carrier)
    if index is not None:
        return drm.freq_ref_phase(mode, index, position), False
    theta = drm.theta_1024(mode, position, carrier)
    return theta, drm.is_boosted(mode, occupancy, carrier)


def divide(mode, occupancy, position, carrier, i, q):
    theta, boosted = reference_phase(mode, occupancy, position, carrier)
    quadrant, index = divmod(theta, 256)
    first = QUARTER[index]
    second = QUARTER[256 - index]
    if boosted:
        first = (first * 181 + 128) >> 8
        second = (second * 181 + 128) >> 8
    cosine, sine = ((first, second), (-second, first), (-first, -second), (second, -first))[quadrant]
    return ((i * cosine + q * sine + 256) >> 9, (q * cosine - i * sine + 256) >> 9)


class EstimatorBurst:
    def __init__(self, record, index, mode, field, frame_pos, synced, first_cycle):
        self.record = record
        self.index = index
        self.mode = mode
        self.field = field              # occupancy as written, which decides a restart of the count
        self.occupancy = effective_occupancy(mode, field)
        self.kmin, self.kmax = carrier_limits(mode, field)
        self.frame_pos = frame_pos
        self.synced = synced
        self.first_cycle = first_cycle
        self.symbol = record.symbol
        self.cells = {}
        self.pilots = {}
        self.proper_until = None        # highest carrier reached in order from Kmin
        self.restarted = False
        self.output_base = False


class TunerEstimator:
    def __init__(self):
        self.count = 0
        self.serial = 0
        self.history = {}
        self.last_counted = None
        self.current = None
        self.decisions = []             # (cycle, output_base) of the tuner's last first cells


class Estimator:
    def __init__(self, core, taps=4):
        self.core = core
        self.taps = taps
        self.reset()

    def reset(self):
        self.tuners = [TunerEstimator(), TunerEstimator()]

    def restart(self, tuner, cycle):
        state = self.tuners[tuner]
        state.count = 0
        if state.current is not None:
            state.current.restarted = True

    # INPUT
    def bus_cell(self, cycle, tuner, carrier, i, q, first, record):
        state = self.tuners[tuner]
        burst = state.current
        if first:
            core = self.core
            mode = core.acquisition.mode(tuner)
            field = core.config.occupancy(tuner)
            fields = core.acquisition.tuners[tuner]
            last = state.last_counted
            if last is not None and (last.mode != mode or last.field != field):
                state.count = 0
                state.last_counted = None
                last = None
            burst = EstimatorBurst(record, state.serial, mode, field, fields.frame_pos,
                                   fields.synced, cycle)
            burst.output_base = (state.count >= 4 + FIRST_VALID[mode] and fields.synced == 1
                                 and last is not None and record.symbol == (last.symbol + 1) % 32)
            state.current = burst
            state.decisions = state.decisions[-3:] + [(cycle, burst.output_base)]
        if burst is None or burst.record is not record:
            return

        if record.ok:
            burst.proper_until = carrier
        burst.cells[carrier] = (i, q)

        if drm.is_gain_position(burst.mode, burst.frame_pos, carrier) and not drm.is_unused(burst.mode, carrier):
            burst.pilots[carrier] = divide(burst.mode, burst.occupancy, burst.frame_pos, carrier, i, q)

        if burst.output_base:
            self.core.schedule(cycle - 1 + LATENCY, events.OUTPUT, self.output, tuner, burst, carrier)

    def burst_end(self, record, cycle, complete):
        tuner = record.tuner
        state = self.tuners[tuner]
        burst = state.current
        if burst is None or burst.record is not record:
            return
        state.current = None
        restarted = burst.restarted or self.core.restart_between(tuner, burst.first_cycle, cycle)
        if complete and not restarted:
            state.history[state.serial] = burst
            state.history.pop(state.serial - 12, None)
            state.serial += 1
            state.count = min(15, state.count + 1)
            state.last_counted = burst

    # OUTPUT
    def output(self, cycle, tuner, burst, carrier):
        core = self.core
        if core.restart_between(tuner, burst.first_cycle, cycle - 1):
            return
        if not core.synced_in(tuner, cycle - 1):
            return
        # The output's validity is decided per tuner at each first cell (cell store, output validity), so a
        # cell that leaves two cycles or more after the tuner's next first cell takes that burst's decision.
        # Only a burst that follows a cut one closer than the stream contract allows comes so soon.
        later = [valid for first, valid in self.tuners[tuner].decisions if burst.first_cycle < first <= cycle - 2]
        if later and not later[-1]:
            return
        if burst.proper_until is None or burst.proper_until < min(carrier + LOOKAHEAD, burst.kmax):
            return
        state = self.tuners[tuner]
        stored = state.history.get(burst.index - 4)
        if stored is None:
            raise ModelError("tuner %d: output of burst %d without its symbol" % (tuner, burst.index))
        estimate = self.estimate(burst, carrier)
        power = estimate[0] * estimate[0] + estimate[1] * estimate[1]
        csi = min(255, power >> (2 * core.config.csi_shift))
        cell = stored.cells[carrier]
        symbol = (burst.frame_pos - 4) % drm.SYMBOLS_PER_FRAME[burst.mode]
        core.msc_output(cycle, tuner, symbol, carrier, cell[0], cell[1], estimate[0], estimate[1], csi)

    def pilot(self, burst, index, carrier):
        if index == burst.index:
            source = burst
        else:
            source = self.tuners[burst.record.tuner].history.get(index)
        if source is None or carrier not in source.pilots:
            raise ModelError("no pilot for symbol %d carrier %d (output burst %d)" % (index, carrier, burst.index))
        return source.pilots[carrier]

    def time_value(self, burst, grid):
        mode = burst.mode
        x = drm.GAIN_X[mode]
        period = drm.GAIN_Y[mode]
        carrier = burst.kmin + grid * x
        output = burst.index - 4
        position = (burst.frame_pos - 4) % drm.SYMBOLS_PER_FRAME[mode]
        offset = ((carrier - drm.GAIN_K0[mode]) // x) % period
        distance = (position - offset) % period
        earlier = self.pilot(burst, output - distance, carrier)
        if distance == 0:
            return earlier
        later = self.pilot(burst, output - distance + period, carrier)
        weight = WEIGHTS[mode][distance]
        return (earlier[0] + ((weight * (later[0] - earlier[0]) + 128) >> 8),
                earlier[1] + ((weight * (later[1] - earlier[1]) + 128) >> 8))

    def estimate(self, burst, carrier):
        mode = burst.mode
        x = drm.GAIN_X[mode]
        taps = self.taps
        half = taps // 2
        tables = TAP_TABLES[taps]
        count = (burst.kmax - burst.kmin) // x + 1
        grid, remainder = divmod(carrier - burst.kmin, x)
        fraction = remainder * 4 // x

        if mode == drm.MODE_D and carrier == 0:
            coefficients = tables["unused"]
        elif grid == count - 1:
            coefficients = tables["last"][0]
        elif grid == 0:
            coefficients = tables["lower"][fraction]
        elif grid == count - 2:
            coefficients = tables["upper"][fraction]
        else:
            coefficients = tables["normal"][fraction]

        top = grid + half
        if top > count - 1:
            top = count - 1
        total_i = total_q = 0
        for position, coefficient in enumerate(coefficients):
            if coefficient == 0:
                continue
            value = self.time_value(burst, top - position)
            total_i += coefficient * value[0]
            total_q += coefficient * value[1]
        return ((total_i + 64) >> 7, (total_q + 64) >> 7)
