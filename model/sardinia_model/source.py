import cmath
import math
import random

import drm_tables as drm

from .transmitter import QAM16_LEVELS, QAM16_SCALE, quantize


def fac_values(block):
    """4-QAM cells of a 72-bit FAC block, whatever its CRC."""
    coded = drm.puncture(drm.conv_encode(drm.energy_dispersal(block)))
    mapped = drm.interleave(coded, drm.interleaver_table(drm.FAC_CODED_BITS, drm.FAC_INTERLEAVER_T0))
    return [drm.qam4(mapped[2 * j], mapped[2 * j + 1]) for j in range(drm.FAC_CELLS)]


def good_block(generator):
    return drm.fac_block([generator.getrandbits(1) for _ in range(drm.FAC_DATA_BITS)])


def bad_block(generator):
    block = good_block(generator)
    block[-1 - generator.randrange(8)] ^= 1
    return block


class TunerSource:
    """One tuner's FFT output: DRM-like frames through a channel, as 12-bit cells."""

    def __init__(self, tuner, mode, occupancy, seed, channel, frame_pos=0, symbol=0, scale=512,
                 data_qam=16, frequency=0.0, bad_frames=(), plain_frames=(), noisy_frames=(), fac_noise=0.0):
        self.tuner = tuner
        self.mode = mode
        self.occupancy = occupancy
        self.random = random.Random(seed)
        self.channel = channel
        self.frame_pos = frame_pos
        self.symbol = symbol
        self.scale = scale
        self.data_qam = data_qam
        self.frequency = frequency              # true offset in carrier spacings
        self.correction = 0.0                   # front-end shift in carrier spacings
        self.phase = 0.0
        self.count = 0
        self.frame_index = 0
        self.bad_frames = set(bad_frames)       # frames sent with a wrong CRC
        self.plain_frames = set(plain_frames)   # frames whose time references carry data
        self.noisy_frames = set(noisy_frames)   # frames whose FAC cells get noise of their own
        self.fac_noise = fac_noise
        self.fac_random = random.Random(seed + 1)
        self.silence = None                     # noise alone, in LSB per component, while not None
        self.silence_random = random.Random(seed + 2)
        self.blocks = []
        self.new_frame()

    def set_mode(self, mode, occupancy, frame_pos=0):
        self.mode = mode
        self.occupancy = occupancy
        self.frame_pos = frame_pos
        self.new_frame()

    def data_cell(self):
        if self.data_qam == 4:
            return drm.qam4(self.random.getrandbits(1), self.random.getrandbits(1))
        return complex(self.random.choice(QAM16_LEVELS), self.random.choice(QAM16_LEVELS)) * QAM16_SCALE

    def new_frame(self):
        if self.frame_index in self.bad_frames:
            block = bad_block(self.random)
        else:
            block = good_block(self.random)
        self.blocks.append((self.frame_index, block))
        values = fac_values(block)
        if self.frame_index in self.noisy_frames:
            sigma = self.fac_noise
            values = [value + complex(self.fac_random.gauss(0.0, sigma), self.fac_random.gauss(0.0, sigma))
                      for value in values]
        self.fac = {cell: values[index] for index, cell in enumerate(drm.fac_cells(self.mode))}
        self.plain = self.frame_index in self.plain_frames
        self.frame_index += 1

    def cell_value(self, position, carrier):
        mode = self.mode
        kmin, kmax = drm.carrier_range(mode, self.occupancy)
        if carrier < kmin or carrier > kmax or drm.is_unused(mode, carrier):
            return 0j
        if self.plain and position == 0 and drm.time_ref_phase(mode, carrier) is not None \
                and drm.freq_ref_index(mode, carrier) is None:
            return self.data_cell()
        value = drm.reference_value(mode, self.occupancy, position, carrier)
        if value is not None:
            return value
        value = self.fac.get((position, carrier))
        if value is not None:
            return value
        return self.data_cell()

    def burst(self, skip=0):
        """Returns fft_symbol, frame position and cells of the next symbol."""
        mode = self.mode
        useful = drm.USEFUL_SAMPLES[mode]
        guard = drm.GUARD_SAMPLES[mode]
        kmin, kmax = drm.carrier_range(mode, self.occupancy)
        residual = self.frequency - self.correction
        shift = int(math.floor(residual + 0.5))
        self.phase += 2.0 * math.pi * residual * (useful + guard) / useful
        rotation = cmath.exp(1j * self.phase)
        position = self.frame_pos
        transmitted = {k: self.cell_value(position, k) for k in range(kmin - 8, kmax + 9)}
        cells = []
        for carrier in range(kmin, kmax + 1):
            if self.silence is not None:
                noise = self.silence_random
                value = complex(noise.gauss(0.0, self.silence), noise.gauss(0.0, self.silence))
                cells.append((carrier,) + quantize(value, 1.0, 12))
                continue
            value = transmitted.get(carrier - shift, 0j)
            value = value * self.channel.response(self.count, carrier) * rotation
            value += self.channel.noise_cell()
            i, q = quantize(value, self.scale, 12)
            cells.append((carrier, i, q))
        symbol = self.symbol
        self.symbol = (self.symbol + 1 + skip) % 32
        self.count += 1 + skip
        self.frame_pos += 1 + skip
        while self.frame_pos >= drm.SYMBOLS_PER_FRAME[mode]:
            self.frame_pos -= drm.SYMBOLS_PER_FRAME[mode]
            self.new_frame()
        return symbol, position, cells
