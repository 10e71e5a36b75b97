import drm_tables as drm

from . import events
from .fixed import saturate, wrap
from .modes import pair_table, pilot_signs

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def rotate(value, octant):
    i, q = value
    for _ in range(octant >> 1):
        i, q = q, -i
    if octant & 1:
        i, q = i + q, q - i
    return i, q


def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + (min(a, b) >> 1)


# Noise alone keeps a set's energy below this floor, so such a set is never a frame.
ENERGY_FLOOR = 64


def coherent(total, energy, threshold):
    return 32 * magnitude(total) >= (16 + threshold) * energy and energy >= ENERGY_FLOOR


def cordic(z_i, z_q):
    if z_i < 0:
        x, y, angle = -z_i, -z_q, 32768
    else:
        x, y, angle = z_i, z_q, 0
    x = wrap(x, 23)
    y = wrap(y, 23)
    for index in range(14):
        if y >= 0:
            x, y = wrap(x + (y >> index), 23), wrap(y - (x >> index), 23)
            angle += ATAN[index]
        else:
            x, y = wrap(x - (y >> index), 23), wrap(y + (x >> index), 23)
            angle -= ATAN[index]
    return wrap(angle, 16)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class TunerSync:
    def __init__(self):
        self.mode = 0
        self.follow = True
        self.synced = 0
        self.frame_pos = 0
        self.offset = 0
        self.miss = False
        self.last_symbol = 0
        self.candidate = 0
        self.request = False
        self.pending_from = 0
        self.products = {}
        self.disabled = False


class Acquisition:
    """Time-reference correlator, sweep engine, frame sync and pilot tracker."""

    def __init__(self, core):
        self.core = core
        self.reset()

    def reset(self):
        self.tuners = [TunerSync(), TunerSync()]
        self.engine_busy_until = -1
        self.sweep = None               # (tuner, start, result cycle)
        self.integrator = [0, 0]
        self.corr_word = [0, 0]
        self.prev = [None, None]        # (pilots, mode)
        self.cur = [(0, 0)] * 3
        self.previous_cell = None       # (tuner, bus cycle, i, q) of the last cell on the bus
        self.last_bus_cell = [None, None]

    # TUNER CONTEXT
    def target(self, tuner):
        config = self.core.config
        if not config.mode_auto(tuner):
            return config.mode(tuner)
        gc = self.core.gc_status[tuner]
        if gc["locked"]:
            return gc["mode"]
        return self.tuners[tuner].mode

    def mode(self, tuner):
        state = self.tuners[tuner]
        if state.follow:
            state.mode = self.target(tuner)
        return state.mode

    def status(self, tuner):
        state = self.tuners[tuner]
        return {"fs_mode": self.mode(tuner), "fs_synced": state.synced, "fs_frame_pos": state.frame_pos,
                "fs_offset": state.offset, "corr_word": self.corr_word[tuner]}

    def set_synced(self, tuner, value, cycle):
        state = self.tuners[tuner]
        if state.synced != value:
            state.synced = value
            self.core.synced_change(tuner, cycle, value)

    def tuner_disable(self, tuner, cycle):
        state = self.tuners[tuner]
        self.set_synced(tuner, 0, cycle)
        state.frame_pos = 0
        state.miss = False
        state.request = False
        state.follow = True
        state.disabled = True
        if self.sweep is not None and self.sweep[0] == tuner:
            self.abandon(cycle)

    def tuner_enable(self, tuner, cycle):
        state = self.tuners[tuner]
        state.disabled = False
        self.core.pulse_restart(tuner, cycle + 1)

    # CELL BUS
    def bus_cell(self, cycle, tuner, carrier, i, q, first, burst):
        state = self.tuners[tuner]
        if state.follow:
            self.mode(tuner)
            state.follow = False

        lower = (0, 0)
        previous = self.previous_cell
        if not first and previous is not None and previous[0] is burst:
            lower = previous[1]
        value = (i * lower[0] + q * lower[1], q * lower[0] - i * lower[1])
        product = (saturate((value[0] + 128) >> 8, 16), saturate((value[1] + 128) >> 8, 16))
        state.products[carrier] = product
        self.previous_cell = (burst, (i, q))

        mode = state.mode
        for index in range(3):
            if carrier == drm.FREQ_REFS[mode][index][0]:
                self.cur[index] = (i, q)

        self.last_bus_cell[tuner] = cycle
        state.request = False
        if self.sweep is not None and self.sweep[0] == tuner and self.sweep[1] <= cycle <= self.sweep[2]:
            self.abandon(cycle)

    def pass0(self, tuner, burst):
        mode = self.tuners[tuner].mode
        pairs = pair_table(mode)
        products = {}
        lower = None
        for cycle, carrier, i, q, first, last in burst.cells:
            if first or lower is None:
                lower = (0, 0)
            value = (i * lower[0] + q * lower[1], q * lower[0] - i * lower[1])
            products[carrier] = (saturate((value[0] + 128) >> 8, 16), saturate((value[1] + 128) >> 8, 16))
            lower = (i, q)
        total_i = total_q = energy = 0
        for carrier, octant in pairs:
            if carrier in products:
                term = rotate(products[carrier], octant)
                total_i += term[0]
                total_q += term[1]
                energy += magnitude(term)
        return coherent((total_i, total_q), energy, self.core.config.tref_threshold)

    # BURST END
    def burst_end(self, burst, cycle, complete, gap):
        tuner = burst.tuner
        if complete:
            self.tracker_start(tuner, cycle, gap)
        else:
            self.prev[tuner] = None
        passed = self.pass0(tuner, burst) if complete else False
        self.core.schedule(cycle + 9, events.EDGE, self.burst_event, tuner, burst, complete, gap, passed)

    def burst_event(self, cycle, tuner, burst, complete, gap, passed):
        state = self.tuners[tuner]
        if state.disabled:
            return
        target = self.target(tuner)
        mode = self.mode(tuner)
        if target != mode:
            state.mode = target
            self.set_synced(tuner, 0, cycle + 1)
            state.frame_pos = 0
            state.miss = False
            self.core.pulse_mode_change(tuner, cycle + 1)
            self.core.pulse_restart(tuner, cycle + 1)
            return
        if not complete:
            self.core.pulse_restart(tuner, cycle + 1)
            return
        if gap:
            self.core.pulse_restart(tuner, cycle + 1)
        if not state.synced:
            self.request(tuner, burst.symbol, cycle)
            return
        count = drm.SYMBOLS_PER_FRAME[mode]
        skip = (burst.symbol - state.last_symbol - 1) % 32
        position = (state.frame_pos + skip) % count
        if position == 0 and not passed and state.miss:
            self.set_synced(tuner, 0, cycle + 1)
            state.frame_pos = 0
            state.miss = False
            self.core.pulse_sync_lost(tuner, cycle + 1)
            self.core.pulse_restart(tuner, cycle + 1)
            self.request(tuner, burst.symbol, cycle)
            return
        if position == 0:
            state.miss = not passed
        state.frame_pos = (position + 1) % count
        state.last_symbol = burst.symbol

    # SWEEP
    def request(self, tuner, symbol, cycle):
        state = self.tuners[tuner]
        state.request = True
        state.candidate = symbol
        state.pending_from = cycle + 2
        self.core.schedule(cycle + 2, events.ENGINE, self.engine_try)

    def engine_try(self, cycle):
        if self.sweep is not None or cycle <= self.engine_busy_until:
            return
        for tuner in (0, 1):
            state = self.tuners[tuner]
            if state.request and not state.disabled and cycle >= state.pending_from \
                    and self.last_bus_cell[tuner] != cycle:
                state.request = False
                mode = self.mode(tuner)
                span = self.core.config.offset_range
                pairs = pair_table(mode)
                result = cycle + len(pairs) * (2 * span + 1) + 11
                self.sweep = (tuner, cycle, result, mode, span, state.candidate)
                self.core.schedule(result, events.EDGE, self.sweep_result, self.sweep)
                return

    def abandon(self, cycle):
        self.sweep = None
        self.engine_busy_until = cycle
        self.core.schedule(cycle + 1, events.ENGINE, self.engine_try)

    def sweep_result(self, cycle, sweep):
        if self.sweep is not sweep:
            return
        self.sweep = None
        self.engine_busy_until = cycle
        self.core.schedule(cycle + 1, events.ENGINE, self.engine_try)
        tuner, start, result, mode, span, candidate = sweep
        state = self.tuners[tuner]
        pairs = pair_table(mode)
        best = None
        for offset in range(-span, span + 1):
            total_i = total_q = energy = 0
            for carrier, octant in pairs:
                term = rotate(state.products.get(carrier + offset, (0, 0)), octant)
                total_i += term[0]
                total_q += term[1]
                energy += magnitude(term)
            size = magnitude((total_i, total_q))
            if best is None or size > best[0]:
                best = (size, offset, (total_i, total_q), energy)
        size, offset, total, energy = best
        self.core.sweep_log.append((cycle, tuner, offset, coherent(total, energy, self.core.config.tref_threshold)))
        if not coherent(total, energy, self.core.config.tref_threshold):
            return
        state.offset = offset
        self.integrator[tuner] = saturate(self.integrator[tuner] + offset * 65536, 24)
        if offset == 0:
            self.set_synced(tuner, 1, cycle + 1)
            state.frame_pos = 1
            state.miss = False
            state.last_symbol = candidate
            self.core.pulse_restart(tuner, cycle + 1)

    # PILOT TRACKER
    def tracker_start(self, tuner, cycle, gap):
        state = self.tuners[tuner]
        mode = self.mode(tuner)
        previous = self.prev[tuner]
        use = previous is not None and not gap and previous[1] == mode and state.synced
        current = list(self.cur)
        error = 0
        if use:
            signs = pilot_signs(mode)
            z_i = z_q = 0
            for index in range(3):
                c = current[index]
                p = previous[0][index]
                z_i += signs[index] * (c[0] * p[0] + c[1] * p[1])
                z_q += signs[index] * (c[1] * p[0] - c[0] * p[1])
            v_i = z_i >> 6
            v_q = z_q >> 6
            if v_i or v_q:
                error = cordic(v_i, v_q)
        self.core.schedule(cycle + 13, events.EDGE, self.tracker_store, tuner, current, mode)
        self.core.schedule(cycle + 29, events.EDGE, self.tracker_integrate, tuner, error)
        self.core.schedule(cycle + 30, events.EDGE, self.tracker_word, tuner, error)

    def tracker_store(self, cycle, tuner, current, mode):
        self.prev[tuner] = (current, mode)

    def tracker_integrate(self, cycle, tuner, error):
        self.integrator[tuner] = saturate(self.integrator[tuner] + round_shift(error, self.core.config.ki_shift), 24)

    def tracker_word(self, cycle, tuner, error):
        self.corr_word[tuner] = saturate(self.integrator[tuner] + round_shift(error, self.core.config.kp_shift), 24)
        self.core.correction(tuner, cycle + 1, self.corr_word[tuner])
