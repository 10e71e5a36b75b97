#!/usr/bin/env python3
import argparse
import cmath
import filecmp
import os
import random
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import drm_tables as drm
from sardinia_model import registers
from sardinia_model.case import Case
from sardinia_model.channel import Channel
from sardinia_model.estimator import divide
from sardinia_model.fac_decoder import crc_passes, descramble, soft_value, viterbi
from sardinia_model.guard_correlator import TunerCorrelator
from sardinia_model.source import TunerSource, bad_block, fac_values, good_block
from sardinia_model.transmitter import quantize_samples, time_symbol

FOLDER = os.path.dirname(os.path.abspath(__file__))
failures = []


def expect(condition, message):
    print("%s %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def word_bits(word):
    return [(word >> (71 - index)) & 1 for index in range(72)]


def decode(cells, gain, soft_shift=8):
    """Bit-exact FAC path for 65 received cells with a perfect estimate."""
    table = drm.interleaver_table(drm.FAC_CODED_BITS, drm.FAC_INTERLEAVER_T0)
    estimate = (int(round(4096 * gain.real)), int(round(4096 * gain.imag)))
    slots = [0] * drm.FAC_CODED_BITS
    for index, value in enumerate(cells):
        received = value * gain * 512
        cell = (int(round(received.real)), int(round(received.imag)))
        real = cell[0] * estimate[0] + cell[1] * estimate[1]
        imaginary = cell[1] * estimate[0] - cell[0] * estimate[1]
        slots[table[2 * index]] = soft_value(real, 10 + soft_shift)
        slots[table[2 * index + 1]] = soft_value(imaginary, 10 + soft_shift)
    return descramble(viterbi(slots))


# FAC
def check_fac(wrong):
    generator = random.Random(5)
    noise = random.Random(6)
    gain = 0.9 * cmath.exp(0.7j)
    for trial in range(6):
        block = good_block(generator)
        cells = fac_values(block)
        if wrong and trial == 0:
            cells = cells[1:] + cells[:1]
        word = decode(cells, gain)
        expect(word_bits(word) == block and crc_passes(word), "FAC round trip, clean, block %d" % trial)
        noisy = [value + complex(noise.gauss(0, 0.3), noise.gauss(0, 0.3)) for value in cells]
        word = decode(noisy, gain)
        expect(word_bits(word) == block and crc_passes(word), "FAC round trip, noise 0.3, block %d" % trial)
    block = bad_block(generator)
    word = decode(fac_values(block), gain)
    expect(word_bits(word) == block and not crc_passes(word), "FAC block with a wrong CRC decodes and fails its CRC")


# ESTIMATOR
def check_pilot_division():
    worst = 0.0
    for mode in drm.MODES:
        for symbol in range(drm.SYMBOLS_PER_FRAME[mode]):
            for carrier in drm.gain_carriers(mode, 3, symbol):
                reference = drm.reference_value(mode, 3, symbol, carrier)
                cell = reference * 0.8 * cmath.exp(-1.2j) * 512
                pilot = divide(mode, 3, symbol, carrier, int(round(cell.real)), int(round(cell.imag)))
                error = abs(complex(*pilot) - 4096 * 0.8 * cmath.exp(-1.2j))
                worst = max(worst, error)
    expect(worst < 12, "pilot division of every gain reference within 12 LSB (worst %.1f)" % worst)


def flat_case(mode, occupancy, gain, slope=0.0, field=None, then_field=None):
    case = Case("check")
    case.write(registers.ADDRESS_ESTIMATOR_CONFIG, registers.estimator_config(9, 8))
    case.configure(1, enable=0)
    case.configure(0, mode=mode, occupancy=occupancy if field is None else field)
    source = TunerSource(0, mode, occupancy, 7, Channel(gain=abs(gain), phase=cmath.phase(gain), slope=slope),
                         frame_pos=drm.SYMBOLS_PER_FRAME[mode] - 2, symbol=3)
    case.sources[0] = source
    case.feedback[0] = False
    case.idle(100)
    for _ in range(14):
        case.burst(0, same_gap=300)
    if then_field is not None:
        case.idle(80)
        case.configure(0, mode=mode, occupancy=then_field)
        case.idle(80)
        case.change = case.schedule.now
        for _ in range(8):
            case.burst(0, same_gap=300)
    case.finish()
    return case


def check_estimator(wrong):
    gain = 0.8 * cmath.exp(0.5j)
    for mode in drm.MODES:
        planted = gain * (1.1 if wrong and mode == drm.MODE_A else 1.0)
        case = flat_case(mode, 3, planted)
        target = 4096 * gain
        outputs = case.receiver.msc
        worst = max(abs(complex(entry[6], entry[7]) - target) for entry in outputs) if outputs else None
        expect(bool(outputs) and worst < 0.01 * abs(target),
               "mode %s flat channel estimate within 1%% over %d cells" % (drm.MODE_NAMES[mode], len(outputs)))
        csi = min(255, int(abs(target) ** 2) >> 18)
        expect(all(abs(entry[8] - csi) <= 2 for entry in outputs), "mode %s CSI near %d" % (drm.MODE_NAMES[mode], csi))
        first = case.receiver.restarts[0][-1]
        bursts = [burst for burst in case.schedule.bursts if burst.start > first]
        valid = [index for index, burst in enumerate(bursts)
                 if any(burst.start + 26 <= entry[0] <= burst.end + 26 for entry in outputs)]
        expected = (8, 6, 5, 6)[mode]
        expect(bool(valid) and valid[0] == expected,
               "mode %s first valid output in burst %s after the restart" % (drm.MODE_NAMES[mode], valid[:1]))


def check_slope(wrong):
    gain = 0.9 * cmath.exp(-0.3j)
    slope = 0.03
    for mode in drm.MODES:
        case = flat_case(mode, 3, gain, slope)
        shift = 1 if wrong and mode == drm.MODE_D else 0
        worst = 0.0
        edges = 0
        kmin, kmax = drm.carrier_range(mode, 3)
        for entry in case.receiver.msc:
            # An unused carrier carries no cell, and its estimate is only interpolated across it.
            if drm.is_unused(mode, entry[3]):
                continue
            carrier = entry[3] + shift
            target = 4096 * gain * cmath.exp(1j * slope * carrier)
            worst = max(worst, abs(complex(entry[6], entry[7]) - target) / abs(target))
            edges += entry[3] in (kmin, kmin + 1, kmax - 1, kmax)
        expect(case.receiver.msc and worst < 0.01,
               "mode %s phase slope followed within 1%% on every carrier, %d edge cells (worst %.4f)"
               % (drm.MODE_NAMES[mode], edges, worst))


def check_undefined_occupancy(wrong):
    gain = 0.8 * cmath.exp(0.5j)
    reference = flat_case(drm.MODE_D, 3, gain)
    undefined = flat_case(drm.MODE_D, 3, gain * (1.1 if wrong else 1.0), field=0, then_field=3)
    cells = [entry[3:] for entry in reference.receiver.msc]
    before = [entry[3:] for entry in undefined.receiver.msc if entry[0] < undefined.change]
    expect(bool(cells) and before == cells,
           "mode D with occupancy field 0 gives the outputs of occupancy 3 over %d cells" % len(cells))
    # Field 0 to 3 keeps the range but restarts the count
    bursts = [burst for burst in undefined.schedule.bursts if burst.start > undefined.change]
    outputs = undefined.receiver.msc
    valid = [index for index, burst in enumerate(bursts)
             if any(burst.start + 26 <= entry[0] <= burst.end + 26 for entry in outputs)]
    expect(bool(valid) and valid[0] == 6, "first valid output in burst %s after the field changed" % valid[:1])


# ACQUISITION
def check_time_reference(wrong):
    case = Case("check")
    case.configure(1, enable=0)
    case.configure(0, mode=drm.MODE_B, occupancy=3)
    planted = 3
    source = TunerSource(0, drm.MODE_B, 3, 9, Channel(gain=1.0, phase=0.4, slope=0.05, noise=0.02),
                         frame_pos=5, symbol=0, data_qam=4, frequency=planted + (1 if wrong else 0))
    case.sources[0] = source
    case.feedback[0] = False
    case.idle(100)
    positions = []
    for _ in range(16):
        burst = case.burst(0, same_gap=300)
        positions.append((burst.end, burst.position))
    case.finish()
    found = [entry for entry in case.receiver.sweep_log if entry[3]]
    expect(len(found) == 1, "one frame found in 16 mode B symbols with random data")
    if found:
        cycle, tuner, offset, _ = found[0]
        frame_start = [end for end, position in positions if position == 0][0]
        expect(offset == planted, "integer offset %d found, %d expected" % (offset, planted))
        expect(frame_start < cycle < frame_start + 300, "frame start found at the planted symbol 0")


def check_silence(wrong):
    # Sweeps on zero cells and on noise of 6 LSB, which rounds no product beyond one LSB
    case = Case("check")
    case.configure(1, enable=0)
    case.configure(0, mode=drm.MODE_D, occupancy=3)
    source = TunerSource(0, drm.MODE_D, 3, 15, Channel(noise=0.01), frame_pos=0)
    case.sources[0] = source
    case.idle(100)
    for noise in (0.0, 0.0, 6.0, 6.0, 6.0, 6.0):
        source.silence = None if wrong else noise
        case.burst(0, same_gap=300)
    case.finish()
    sweeps = case.receiver.sweep_log
    expect(len(sweeps) == 6 and not any(entry[3] for entry in sweeps),
           "no frame found in six silent mode D symbols (%d sweeps)" % len(sweeps))
    expect(all(entry[2] == 0 for entry in case.receiver.corr), "correction word left at zero in silence")

    # A synced tuner whose cells fall silent
    case = Case("check")
    case.configure(1, enable=0)
    case.configure(0, mode=drm.MODE_B, occupancy=3)
    source = TunerSource(0, drm.MODE_B, 3, 17, Channel(noise=0.01), frame_pos=0)
    case.sources[0] = source
    case.idle(100)
    case.burst(0, same_gap=300)
    for _ in range(4):
        case.burst(0, same_gap=300)
    source.silence = None if wrong else 0.0
    for _ in range(40):
        case.burst(0, same_gap=300)
    case.finish()
    history = case.receiver.synced_history[0]
    expect([value for _, value in history] == [0, 1, 0], "sync found, then lost in silence (%s)" % history)


def check_guard(wrong):
    mode = drm.MODE_C
    sent = drm.MODE_D if wrong else drm.MODE_C
    kmin, kmax = drm.carrier_range(sent, 3)
    source = TunerSource(0, sent, 3, 11, Channel(), frame_pos=3)
    stream = []
    offset = 0
    while len(stream) < 4 * 1280 + 1000:
        values = {k: source.cell_value(source.frame_pos, k) for k in range(kmin, kmax + 1)}
        source.burst()
        stream.extend(time_symbol(sent, values, 0.2, offset))
        offset += drm.USEFUL_SAMPLES[sent] + drm.GUARD_SAMPLES[sent]
    lead = 333
    samples = quantize_samples(stream[lead:lead + 4 * 1280], 420.0, 40.0, numpy.random.default_rng(1))
    correlator = TunerCorrelator()
    for i, q in samples:
        correlator.sample(i, q, 8)
    expect(correlator.locked and correlator.mode == mode, "guard correlator locks on mode %s" % drm.MODE_NAMES[mode])
    start = (960 - lead) % 960
    error = min((correlator.timing - start) % 960, (start - correlator.timing) % 960)
    expect(error <= 32, "symbol timing %d within 32 samples of the expected %d" % (correlator.timing, start))


def check_tracker(wrong):
    case = Case("check")
    case.write(registers.ADDRESS_TRACKER_CONFIG, registers.tracker_config(1, 3))
    case.configure(1, enable=0)
    planted = 0.04
    source = TunerSource(0, drm.MODE_A, 3, 13, Channel(noise=0.01), frame_pos=13,
                         frequency=planted + (0.01 if wrong else 0.0))
    case.sources[0] = source
    case.idle(100)
    for _ in range(60):
        case.burst(0, same_gap=300)
    case.finish()
    final = case.receiver.corr[-1][2] / 65536.0
    expect(abs(final - planted) < 0.002, "tracker settles at %.4f carriers, %.4f expected" % (final, planted))


# CASES UP TO DATE
def check_cases():
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(FOLDER, "gen_cases.py"), "--out", scratch], check=True,
                       stdout=subprocess.DEVNULL)
        committed = os.path.join(FOLDER, "..", "tests", "cases")
        for run in sorted(os.listdir(scratch)):
            if not os.path.isdir(os.path.join(scratch, run)):
                continue
            for name in sorted(os.listdir(os.path.join(scratch, run))):
                same = os.path.exists(os.path.join(committed, run, name)) and filecmp.cmp(
                    os.path.join(scratch, run, name), os.path.join(committed, run, name), shallow=False)
                expect(same, "tests/cases/%s/%s matches the generator" % (run, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong-input", action="store_true", help="plant an input that every check must reject")
    parser.add_argument("--cases", action="store_true", help="also compare tests/cases with a fresh generation")
    arguments = parser.parse_args()
    wrong = arguments.wrong_input
    check_fac(wrong)
    check_pilot_division()
    check_estimator(wrong)
    check_slope(wrong)
    check_undefined_occupancy(wrong)
    check_time_reference(wrong)
    check_silence(wrong)
    check_guard(wrong)
    check_tracker(wrong)
    if arguments.cases:
        check_cases()
    total = len(failures)
    print("%d failed" % total if total else "model self-check passed")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
