import drm_tables as drm

from .fixed import saturate, wrap

WINDOW = 1280
PHASE_PERIODS = (1280, 1280, 960, 800)
NO_PEAK = -2048


def round8(value):
    return saturate((value + 128) >> 8, 8)


def log64(value):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    fraction = ((value << 6) >> exponent) % 64
    return 64 * exponent + fraction


def product(x, y):
    return (x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1])


class TunerCorrelator:
    def __init__(self):
        self.history = [(0, 0)] * WINDOW
        self.count = 0
        self.fill = 0
        self.sums = [[0, 0, 0] for _ in range(4)]
        self.phase = [0, 0, 0, 0]
        self.peak = [NO_PEAK] * 4
        self.peak_phase = [0] * 4
        self.mode = 0
        self.locked = 0
        self.timing = 0
        self.candidate = None
        self.miss = False

    def lagged(self, lag):
        if self.fill < lag:
            return (0, 0)
        return self.history[(self.count - lag) % WINDOW]

    def sample(self, i, q, threshold):
        """Returns True when this sample closed a window."""
        x = (round8(i), round8(q))
        for mode in range(4):
            useful = drm.USEFUL_SAMPLES[mode]
            guard = drm.GUARD_SAMPLES[mode]
            a = self.lagged(useful)
            b = self.lagged(guard)
            c = self.lagged(guard + useful)
            gain = product(x, a)
            loss = product(b, c)
            sums = self.sums[mode]
            sums[0] = wrap(sums[0] + (gain[0] >> 4) - (loss[0] >> 4), 21)
            sums[1] = wrap(sums[1] + (gain[1] >> 4) - (loss[1] >> 4), 21)
            energy = ((x[0] * x[0] + x[1] * x[1]) >> 4) - ((b[0] * b[0] + b[1] * b[1]) >> 4)
            sums[2] = wrap(sums[2] + energy, 21)
            magnitude_i = abs(sums[0])
            magnitude_q = abs(sums[1])
            metric = max(magnitude_i, magnitude_q) + (min(magnitude_i, magnitude_q) >> 1)
            if metric == 0:
                normalized = NO_PEAK
            else:
                normalized = log64(metric) - log64(sums[2])
            phase = self.phase[0] if mode < 2 else self.phase[mode]
            if normalized > self.peak[mode]:
                self.peak[mode] = normalized
                self.peak_phase[mode] = phase

        self.history[self.count % WINDOW] = x
        self.count += 1
        self.fill = min(WINDOW, self.fill + 1)

        closing = self.phase[0] == WINDOW - 1
        self.phase[0] = (self.phase[0] + 1) % PHASE_PERIODS[0]
        self.phase[2] = (self.phase[2] + 1) % PHASE_PERIODS[2]
        self.phase[3] = (self.phase[3] + 1) % PHASE_PERIODS[3]
        if closing:
            self.decide(threshold)
        return closing

    def decide(self, threshold):
        best = 0
        for mode in range(1, 4):
            if self.peak[mode] > self.peak[best]:
                best = mode
        passed = self.peak[best] + 8 * threshold >= 0
        timing = self.peak_phase[best] + 1
        if timing == PHASE_PERIODS[best]:
            timing = 0
        if passed and self.locked and best == self.mode:
            self.timing = timing
            self.miss = False
            self.candidate = None
        elif passed and self.candidate == best:
            self.mode = best
            self.locked = 1
            self.timing = timing
            self.miss = False
            self.candidate = None
        else:
            self.candidate = best if passed else None
            if self.locked:
                if self.miss:
                    self.locked = 0
                    self.miss = False
                else:
                    self.miss = True
        self.peak = [NO_PEAK] * 4
        self.peak_phase = [0] * 4
