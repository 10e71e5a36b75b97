import math

import numpy

import drm_tables as drm

from .fixed import saturate

QAM16_LEVELS = (-3, -1, 1, 3)
QAM16_SCALE = 1.0 / math.sqrt(10.0)


def quantize(value, scale, bits):
    return (saturate(int(math.floor(value.real * scale + 0.5)), bits),
            saturate(int(math.floor(value.imag * scale + 0.5)), bits))


def time_symbol(mode, cells, fraction, start_sample, integer_offset=0):
    """Baseband samples of one symbol with its cyclic prefix, as complex numbers."""
    useful = drm.USEFUL_SAMPLES[mode]
    guard = drm.GUARD_SAMPLES[mode]
    spectrum = numpy.zeros(useful, dtype=complex)
    for carrier, value in cells.items():
        spectrum[(carrier + integer_offset) % useful] += value
    body = numpy.fft.ifft(spectrum) * useful
    samples = numpy.concatenate((body[useful - guard:], body))
    index = numpy.arange(start_sample, start_sample + useful + guard)
    return samples * numpy.exp(2j * numpy.pi * fraction * index / useful)


def quantize_samples(samples, scale, noise=0.0, rng=None):
    values = numpy.asarray(samples) * scale
    if noise:
        values = values + noise * (rng.standard_normal(len(values)) + 1j * rng.standard_normal(len(values)))
    i = numpy.clip(numpy.floor(values.real + 0.5), -32768, 32767).astype(int)
    q = numpy.clip(numpy.floor(values.imag + 0.5), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))
