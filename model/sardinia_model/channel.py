import cmath
import math
import random


class Channel:
    def __init__(self, gain=1.0, phase=0.0, slope=0.0, phase_step=0.0,
                 gain_wobble=0.0, wobble_period=7.0, noise=0.0, seed=1):
        self.gain = gain                # linear amplitude
        self.phase = phase              # radians
        self.slope = slope              # radians per carrier
        self.phase_step = phase_step    # radians per symbol
        self.gain_wobble = gain_wobble
        self.wobble_period = wobble_period
        self.noise = noise              # standard deviation per component, in unit cells
        self.random = random.Random(seed)

    def response(self, symbol, carrier):
        amplitude = self.gain * (1.0 + self.gain_wobble * math.sin(2.0 * math.pi * symbol / self.wobble_period))
        angle = self.phase + self.slope * carrier + self.phase_step * symbol
        return amplitude * cmath.exp(1j * angle)

    def noise_cell(self):
        if not self.noise:
            return 0j
        return complex(self.random.gauss(0.0, self.noise), self.random.gauss(0.0, self.noise))
