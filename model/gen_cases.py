#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import drm_tables as drm
from sardinia_model import registers
from sardinia_model.case import Case
from sardinia_model.channel import Channel
from sardinia_model.estimator import LATENCY
from sardinia_model.hexio import CaseError
from sardinia_model.receiver import GC_DELAY
from sardinia_model.schedule import SAME_TUNER_GAP
from sardinia_model.source import TunerSource
from sardinia_model.transmitter import quantize_samples, time_symbol

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

A, B, C, D = drm.MODES
FG, BG = 0, 1
SWEEP_GAP = 300


def shifts(case, csi=9, soft=8):
    case.write(registers.ADDRESS_ESTIMATOR_CONFIG, registers.estimator_config(csi, soft))


def status_reads(case, cycle, tuners=(0, 1)):
    for tuner in tuners:
        case.read(registers.ADDRESS_SYNC_STATUS[tuner], cycle=cycle)
        case.read(registers.ADDRESS_CORRECTION[tuner], cycle=cycle + 16)
        case.read(registers.ADDRESS_FAC_COUNT[tuner], cycle=cycle + 32)
        cycle += 48
    case.read(registers.ADDRESS_ALARM, cycle=cycle)
    return cycle + 16


def fac_word_reads(case, cycle, tuner):
    for index, address in enumerate(registers.ADDRESS_FAC_WORD[tuner]):
        case.read(address, cycle=cycle + 16 * index)
    return cycle + 48


def sample_stream(tuner, mode, occupancy, seed, count, frequency=0.0, noise=40.0):
    """Time-domain stream of one tuner with a cyclic prefix, quantized to 16 bits."""
    source = TunerSource(tuner, mode, occupancy, seed, Channel(), frame_pos=seed % drm.SYMBOLS_PER_FRAME[mode])
    generator = numpy.random.default_rng(seed)
    kmin, kmax = drm.carrier_range(mode, occupancy)
    stream = []
    offset = 0
    while len(stream) < count + 2000:
        values = {k: source.cell_value(source.frame_pos, k) for k in range(kmin, kmax + 1)}
        source.burst()
        stream.extend(time_symbol(mode, values, frequency, offset))
        offset += drm.USEFUL_SAMPLES[mode] + drm.GUARD_SAMPLES[mode]
    lead = seed % 700
    return quantize_samples(stream[lead:lead + count], 420.0, noise, generator)


def samples(case, tuner, mode, occupancy, seed, start, count, spacing=16, frequency=0.0, noise=40.0):
    for index, (i, q) in enumerate(sample_stream(tuner, mode, occupancy, seed, count, frequency, noise)):
        case.schedule.sample(start + spacing * index, tuner, i, q)


def silence(case, tuner, seed, start, count, spacing=16, noise=4000.0):
    quantized = quantize_samples(numpy.zeros(count), 420.0, noise, numpy.random.default_rng(seed))
    for index, (i, q) in enumerate(quantized):
        case.schedule.sample(start + spacing * index, tuner, i, q)


# TUNER STATES FOR THE LATER PARTS OF A RUN
def in_sync(case, tuner):
    return case.receiver.acquisition.tuners[tuner].synced


def fresh_tuner(case, tuner, mode, occupancy, seed, channel, symbol):
    """Tuner reset by its enable, then a source that starts at frame position 0."""
    case.idle(40)
    case.configure(tuner, enable=0)
    case.configure(tuner, mode=mode, occupancy=occupancy)
    case.idle(40)
    source = TunerSource(tuner, mode, occupancy, seed, channel, frame_pos=0, symbol=symbol)
    case.sources[tuner] = source
    return source


def settle(case, cycle):
    """Runs the model up to cycle, so that the next stimulus can depend on its state."""
    case.schedule.at(max(case.schedule.now, cycle))
    case.advance(case.schedule.now)


def bring_up(case, tuner, limit=24):
    """Bursts of one tuner until it is synced and its output cells are valid."""
    since = max(case.schedule.now, (case.schedule.last_end[tuner] or 0) + LATENCY)
    for _ in range(limit):
        last = case.schedule.last_end[tuner]
        if last is not None:
            settle(case, last + SAME_TUNER_GAP)
        burst = case.burst(tuner, same_gap=SAME_TUNER_GAP if in_sync(case, tuner) else SWEEP_GAP)
        settle(case, burst.end + LATENCY + 2)
        if output_cells(case, tuner, since):
            return
    raise CaseError("tuner %d gives no valid output after %d bursts" % (tuner, limit))


# RUNS
def run_workload():
    case = Case("workload")
    shifts(case)
    case.sources[FG] = TunerSource(FG, A, 3, 11, Channel(gain=0.9, phase=0.4, slope=0.02, phase_step=0.01, noise=0.01, seed=1),
                                   frame_pos=10, symbol=3)
    case.sources[BG] = TunerSource(BG, D, 3, 12, Channel(gain=1.1, phase=-1.0, slope=-0.015, noise=0.01, seed=2),
                                   frame_pos=20, symbol=17)
    case.configure(BG, mode=D, occupancy=3)
    case.idle(200)
    start = case.schedule.now
    samples(case, FG, A, 3, 21, start, 1500, spacing=32)
    samples(case, BG, D, 3, 22, start + 16, 1500, spacing=32)
    case.pairs(80)
    case.idle(300)
    status_reads(case, case.schedule.now)
    return case


def mode_plan(case, tuner, source, plan):
    for index, (mode, occupancy, count) in enumerate(plan):
        if index:
            case.idle(80)
            case.configure(tuner, mode=mode, occupancy=occupancy)
            case.idle(80)
            if mode == source.mode:
                source.occupancy = occupancy
            else:
                source.set_mode(mode, occupancy, frame_pos=drm.SYMBOLS_PER_FRAME[mode] - 2)
        for _ in range(count):
            case.burst(tuner, same_gap=SWEEP_GAP)


def run_modes():
    case = Case("modes")
    shifts(case)
    case.configure(BG, enable=0)
    case.sources[FG] = TunerSource(FG, A, 5, 31, Channel(gain=1.0, phase=0.7, slope=0.01, noise=0.01, seed=3),
                                   frame_pos=12, symbol=9)
    case.configure(FG, mode=A, occupancy=5)
    mode_plan(case, FG, case.sources[FG], ((A, 5, 18), (B, 2, 16), (C, 5, 14), (D, 3, 16), (D, 5, 12),
                                           (A, 0, 16), (A, 4, 12), (B, 1, 14), (B, 4, 12)))
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(0,)) + 32)

    # bg alone, with occupancy changes inside one mode
    case.configure(FG, enable=0)
    case.configure(BG, mode=A, occupancy=2)
    case.sources[BG] = TunerSource(BG, A, 2, 32, Channel(gain=0.9, phase=-0.4, slope=-0.015, noise=0.01, seed=19),
                                   frame_pos=11, symbol=25)
    case.idle(80)
    mode_plan(case, BG, case.sources[BG], ((A, 2, 16), (A, 1, 12), (B, 0, 14), (B, 5, 12)))
    case.idle(300)
    status_reads(case, case.schedule.now, tuners=(1,))
    return case


def run_mode_c_channel():
    case = Case("mode_c_channel")
    shifts(case)
    case.configure(BG, enable=0)
    case.configure(FG, mode=C, occupancy=3)
    channel = Channel(gain=1.0, phase=0.2, slope=0.03, gain_wobble=0.35, wobble_period=6.0, phase_step=0.12,
                      noise=0.004, seed=4)
    case.sources[FG] = TunerSource(FG, C, 3, 41, channel, frame_pos=17, symbol=28)
    case.idle(100)
    for _ in range(58):
        case.burst(FG, same_gap=SWEEP_GAP)
    case.idle(300)
    status_reads(case, case.schedule.now, tuners=(0,))
    return case


def run_mode_d_min_gap():
    case = Case("mode_d_min_gap")
    shifts(case)
    case.configure(BG, enable=0)
    case.configure(FG, mode=D, occupancy=5)
    case.sources[FG] = TunerSource(FG, D, 5, 51, Channel(gain=0.8, phase=2.0, slope=0.04, phase_step=0.02, noise=0.01, seed=5),
                                   frame_pos=21, symbol=0)
    case.idle(100)
    for _ in range(12):
        case.burst(FG, same_gap=SWEEP_GAP)
    for _ in range(48):
        case.burst(FG, same_gap=32)
    case.idle(300)
    status_reads(case, case.schedule.now, tuners=(0,))
    return case


def run_acquisition():
    case = Case("acquisition")
    shifts(case)
    case.configure(FG, mode_auto=1, mode=A, occupancy=3)
    case.configure(BG, mode=B, occupancy=3)
    fg = TunerSource(FG, C, 3, 61, Channel(gain=1.0, phase=1.1, slope=0.06, noise=0.01, seed=6),
                     frame_pos=7, symbol=19, data_qam=4, frequency=2.0)
    bg = TunerSource(BG, B, 3, 62, Channel(gain=0.9, phase=-0.5, slope=-0.04, noise=0.01, seed=7),
                     frame_pos=3, symbol=11, data_qam=16, frequency=-1.0)
    case.sources[FG] = fg
    case.sources[BG] = bg
    case.idle(100)
    samples(case, FG, C, 3, 63, case.schedule.now, 4 * 1280, frequency=2.0)

    locked = None
    while locked is None:
        case.burst(BG, same_gap=SWEEP_GAP)
        for cycle, tuner, snapshot in case.receiver.gc_log:
            if tuner == FG and snapshot["locked"]:
                locked = cycle
    case.idle(200)
    found = None
    for _ in range(60):
        case.burst(FG)
        case.burst(BG)
        if found is None:
            for cycle, tuner, offset, passed in case.receiver.sweep_log:
                if tuner == FG and passed and offset:
                    found = cycle
                    case.read(registers.ADDRESS_SYNC_STATUS[FG], cycle=case.schedule.now + 200)
                    case.read(registers.ADDRESS_TIMING[FG], cycle=case.schedule.now + 216)
    case.idle(300)
    status_reads(case, case.schedule.now)
    case.read(registers.ADDRESS_TIMING[FG], cycle=case.schedule.now + 200)
    case.read(registers.ADDRESS_TIMING[BG], cycle=case.schedule.now + 216)
    case.idle(400)

    # bg in mode D found from its samples
    case.configure(BG, mode_auto=1, mode=B, occupancy=3)
    bg.set_mode(D, 3, frame_pos=5)
    case.idle(100)
    start = case.schedule.now
    samples(case, BG, D, 3, 64, start, 4 * 1280, noise=400.0)
    windows = 0
    while windows < 4:
        case.burst(BG, same_gap=SWEEP_GAP)
        seen = len([entry for entry in case.receiver.gc_log if entry[1] == BG and entry[0] > start])
        if seen > windows:
            windows = seen
            case.read(registers.ADDRESS_SYNC_STATUS[BG], cycle=case.schedule.now + 200)
            case.read(registers.ADDRESS_TIMING[BG], cycle=case.schedule.now + 216)
    for _ in range(12):
        case.burst(BG, same_gap=SWEEP_GAP)
    case.idle(300)
    status_reads(case, case.schedule.now, tuners=(1,))
    case.idle(400)

    # Noise alone, to end the lock
    start = case.schedule.now
    silence(case, BG, 65, start, 2 * 1280)
    for window in (1, 2):
        closed = start + 16 * (1280 * window - 1) + 1 + GC_DELAY
        case.read(registers.ADDRESS_SYNC_STATUS[BG], cycle=closed + 2000)
        case.read(registers.ADDRESS_TIMING[BG], cycle=closed + 2016)
    case.schedule.at(start + 16 * 2 * 1280 + 2100)

    silent_sync_loss(case, BG)
    silent_sweeps(case, FG)
    return case


# SILENCE
# Cells of zero, or of noise so weak that no neighbour product rounds beyond one LSB, hold no frame. A synced
# tuner loses sync at its second frame start in silence, and sweeps on silence leave the offset and the
# correction word alone.
WEAK_NOISE = 6.0        # LSB per component


def largest_product(cells):
    largest = 0
    for (_, a_i, a_q), (_, b_i, b_q) in zip(cells[1:], cells):
        for value in (a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q):
            largest = max(largest, abs((value + 128) >> 8))
    return largest


def silent_sync_loss(case, tuner):
    if not in_sync(case, tuner):
        raise CaseError("silence: tuner %d is not synced" % tuner)
    source = case.sources[tuner]
    source.silence = 0.0
    frame = drm.SYMBOLS_PER_FRAME[source.mode]
    sweeps = 0
    for _ in range(3 * frame):
        settle(case, case.schedule.last_end[tuner] + SAME_TUNER_GAP)
        if in_sync(case, tuner):
            case.burst(tuner)
        elif sweeps < 3:
            case.burst(tuner, same_gap=SWEEP_GAP)
            sweeps += 1
        else:
            break
    else:
        raise CaseError("silence: tuner %d still synced after three frames" % tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def silent_sweeps(case, tuner):
    case.idle(100)
    case.configure(1 - tuner, enable=0)
    source = fresh_tuner(case, tuner, D, 3, 168, Channel(), symbol=2)
    for noise in (0.0, 0.0, 0.0, WEAK_NOISE, WEAK_NOISE, WEAK_NOISE, WEAK_NOISE):
        source.silence = noise
        burst = case.burst(tuner, same_gap=SWEEP_GAP)
        if largest_product(burst.cells) > 1:
            raise CaseError("silence: a product of the noise rounds beyond one LSB")
    case.idle(300)
    status_reads(case, case.schedule.now, tuners=(tuner,))


def run_fac():
    case = Case("fac")
    shifts(case)
    case.write(registers.ADDRESS_ACQUISITION_CONFIG, registers.acquisition_config(offset_range=2))
    case.configure(FG, mode=B, occupancy=0)
    case.configure(BG, mode=D, occupancy=3)
    fg = TunerSource(FG, B, 0, 71, Channel(gain=1.0, phase=0.3, slope=0.02, noise=0.02, seed=8),
                     frame_pos=2, symbol=5, bad_frames=(3, 5), noisy_frames=(5, 6, 7, 8, 12, 13, 14, 15),
                     fac_noise=1.3)
    bg = TunerSource(BG, D, 3, 72, Channel(gain=0.85, phase=-2.0, slope=0.03, noise=0.02, seed=9),
                     frame_pos=14, symbol=22, bad_frames=(1,))
    case.sources[FG] = fg
    case.sources[BG] = bg
    case.idle(100)
    seen = 0

    def pairs(count):
        nonlocal seen
        for _ in range(count):
            case.burst(BG)
            case.burst(FG)
            reports = case.receiver.fac
            if len(reports) > seen:
                seen = len(reports)
                cycle = case.schedule.now + 600
                cycle = status_reads(case, cycle)
                fac_word_reads(case, cycle, reports[-1][1])
                if seen == 3:
                    case.write(registers.ADDRESS_ALARM, 0x0001, cycle=cycle + 64)
                    case.read(registers.ADDRESS_ALARM, cycle=cycle + 96)

    pairs(150)

    # bg runs in mode B one symbol behind fg, so that its FAC cells are written while fg's blocks are still open.
    case.idle(900)
    case.configure(BG, mode=B, occupancy=0)
    case.idle(80)
    bg.set_mode(B, 0, frame_pos=(fg.frame_pos - 1) % drm.SYMBOLS_PER_FRAME[B])
    pairs(90)
    case.idle(300)
    status_reads(case, case.schedule.now)
    return case


def run_reset_core():
    case = Case("reset_core")
    shifts(case)
    case.configure(BG, mode=D, occupancy=3)
    case.sources[FG] = TunerSource(FG, A, 3, 81, Channel(gain=1.0, phase=0.1, slope=0.02, noise=0.01, seed=10),
                                   frame_pos=11, symbol=1)
    case.sources[BG] = TunerSource(BG, D, 3, 82, Channel(gain=0.9, phase=0.6, slope=-0.02, noise=0.01, seed=11),
                                   frame_pos=19, symbol=30)
    case.idle(100)
    case.pairs(40)
    case.burst(FG)
    background = case.burst(BG)
    reset_at = background.start + 80
    release = background.end + 2 + 2 - 3
    case.schedule.core_reset(release - reset_at, cycle=reset_at)
    case.read(registers.ADDRESS_FAC_COUNT[FG], cycle=reset_at + 20)
    case.write(registers.ADDRESS_ESTIMATOR_CONFIG, registers.estimator_config(9, 8), cycle=reset_at + 36)
    case.schedule.at(release + 3)
    case.burst(FG, start=release + 3)
    first_access = release + 3 + ((release + 3) & 1)
    case.read(registers.ADDRESS_SYNC_STATUS[FG], cycle=first_access)
    case.read(registers.ADDRESS_FAC_COUNT[FG], cycle=first_access + 16)
    case.burst(BG)
    case.pairs(36)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now) + 32)

    # Traffic and a core reset with test_mode high
    case.schedule.test_mode(1)
    case.idle(40)
    case.pairs(8)
    case.read(registers.ADDRESS_FAC_COUNT[FG], cycle=case.schedule.now + 100)
    case.burst(FG)
    background = case.burst(BG)
    reset_at = background.start + 80
    release = background.end + 2
    case.schedule.core_reset(release - reset_at, cycle=reset_at)
    case.schedule.at(release)
    case.burst(FG, start=release)
    case.read(registers.ADDRESS_FAC_COUNT[FG], cycle=release + (release & 1))
    case.burst(BG)
    case.pairs(12)
    case.idle(100)
    case.schedule.test_mode(0)
    case.idle(40)
    case.pairs(24)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now))

    stray_cell(case, FG, BG)
    early_cells(case, FG)
    cell_after_kmax(case, BG)
    occupancy_write_in_burst(case, BG)
    missing_cells(case, BG)
    same_range_write_in_burst(case, BG)
    burst_too_soon(case, FG, A, 27, 170, Channel(gain=1.0, phase=0.7, slope=0.01, noise=0.01, seed=33), symbol=12)
    burst_too_soon(case, BG, B, 17, 171, Channel(gain=0.95, phase=-0.4, slope=-0.02, noise=0.01, seed=34), symbol=8)
    kmin_cell_after_burst(case, BG, FG)
    return case


# BROKEN BURSTS
# Each part breaks one burst of a tuner that is synced and gives valid output cells, or puts a stray cell into
# it. Only the output cells that the validity rules drop may go missing, and stored cells keep their values.
# Where the break drops cells, the tuner is brought up again, so that a cell missing on the port shows at the
# next valid output and not only at the end of the run.
def stray_cell(case, tuner, other):
    # One cell of the burst carries the other tuner's tag. It belongs to no burst of the other tuner, whose
    # symbol stored before it leaves four bursts later. The stray sits on a gain reference of the other
    # tuner's next symbol, so that a unit which takes it as a pilot shows in the estimates too.
    if not in_sync(case, other) or case.sources[other].mode != D:
        raise CaseError("stray cell: tuner %d is not synced in mode D" % other)
    fresh_tuner(case, tuner, D, 3, 164, Channel(gain=1.0, phase=-1.3, slope=0.02, noise=0.01, seed=28), symbol=9)
    case.burst(other)
    start = case.burst_start(tuner)
    symbol, position, cells = case.symbol_cells(tuner, start)
    cycles = [start + 2 * index for index in range(len(cells))]
    stray = 30          # carrier -14
    position = case.sources[other].frame_pos
    if not drm.is_gain_position(D, position, cells[stray][0]):
        raise CaseError("stray cell: carrier %d is no gain reference at frame position %d"
                        % (cells[stray][0], position))
    schedule = case.schedule
    schedule.burst(tuner, symbol, cells[:stray], cycles=cycles[:stray])
    schedule.burst(other, symbol, cells[stray:stray + 1], cycles=cycles[stray:stray + 1], check=False)
    schedule.burst(tuner, symbol, cells[stray + 1:], cycles=cycles[stray + 1:], check=False)
    for _ in range(5):
        case.burst(other)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now))


def early_cells(case, tuner):
    # From carrier -60 on, every cell comes one cycle early.
    fresh_tuner(case, tuner, B, 3, 165, Channel(gain=0.9, phase=0.5, slope=-0.03, noise=0.01, seed=29), symbol=27)
    bring_up(case, tuner)
    start = case.burst_start(tuner)
    symbol, position, cells = case.symbol_cells(tuner, start)
    on_time = 43        # carriers -103 to -61
    cycles = [start + 2 * index - (index >= on_time) for index in range(len(cells))]
    burst = case.schedule.burst(tuner, symbol, cells, cycles=cycles)
    burst.position = position
    case.burst(tuner)
    case.burst(tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def cell_after_kmax(case, tuner):
    # One more cell, one carrier above Kmax, two cycles after the complete burst.
    fresh_tuner(case, tuner, C, 3, 166, Channel(gain=1.05, phase=2.2, slope=0.025, noise=0.01, seed=30), symbol=5)
    bring_up(case, tuner)
    last = case.burst(tuner)
    carrier, i, q = last.cells[-1]
    case.schedule.burst(tuner, last.symbol, [(carrier + 1, i, q)], start=last.end + 2, check=False)
    bring_up(case, tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def occupancy_write_in_burst(case, tuner):
    # The core sees occupancy 3 in the middle of an occupancy 0 burst, so Kmax 102 has no c_last and the burst
    # ends incomplete.
    source = fresh_tuner(case, tuner, A, 0, 167, Channel(gain=0.85, phase=-0.2, slope=0.015, noise=0.01, seed=31),
                         symbol=20)
    bring_up(case, tuner)
    start = case.burst_start(tuner)
    case.write(registers.ADDRESS_TUNER_CONFIG[tuner], registers.tuner_config(mode=A, occupancy=3), cycle=start + 99)
    case.burst(tuner, start=start)
    case.idle(40)
    case.configure(tuner, mode=A, occupancy=0)
    case.idle(40)
    bring_up(case, tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def missing_cells(case, tuner):
    # The burst stops after carrier 61. The restart that follows its burst end comes too late for the outputs
    # of carriers 54 and 55, so only the burst check drops them, as their estimates need carriers that never came.
    bring_up(case, tuner)
    kmin, _ = drm.carrier_range(case.sources[tuner].mode, case.sources[tuner].occupancy)
    case.burst(tuner, keep=62 - kmin)
    bring_up(case, tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def same_range_write_in_burst(case, tuner):
    # Mode D gives occupancy 0 the range of occupancy 3, so the burst that sees the write stays complete and
    # is counted with its first cell's field. The field of the next burst differs and restarts the count.
    fresh_tuner(case, tuner, D, 3, 169, Channel(gain=0.95, phase=1.1, slope=-0.015, noise=0.01, seed=32),
                symbol=17)
    bring_up(case, tuner)
    start = case.burst_start(tuner)
    case.write(registers.ADDRESS_TUNER_CONFIG[tuner], registers.tuner_config(mode=D, occupancy=0), cycle=start + 80)
    case.burst(tuner, start=start)
    bring_up(case, tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def burst_too_soon(case, tuner, mode, gap, seed, channel, symbol):
    # The next symbol's whole burst starts gap cycles after the complete one's last cell, closer than the
    # stream's 32. Its cell at Kmin is then no first cell, so it ends incomplete and the tuner restarts, while
    # the complete burst's last outputs keep their own cells and label.
    fresh_tuner(case, tuner, mode, 3, seed, channel, symbol=symbol)
    bring_up(case, tuner)
    last = case.burst(tuner)
    case.burst(tuner, start=last.end + gap, check=False)
    bring_up(case, tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def kmin_cell_after_burst(case, tuner, other):
    # Two cycles after the tuner's complete burst, a cell at its Kmin with its next fft_symbol takes the place
    # of the first cell of the other tuner's burst. It is no first cell, so the complete burst's last outputs
    # keep their own cells or are dropped.
    source = case.sources[tuner]
    fresh_tuner(case, other, D, 3, 172, Channel(gain=1.0, phase=0.3, slope=-0.01, noise=0.01, seed=35), symbol=22)
    bring_up(case, tuner)
    last = case.burst(tuner)
    start = last.end + 2
    symbol, position, cells = case.symbol_cells(other, start)
    kmin, _ = drm.carrier_range(source.mode, source.occupancy)
    _, i, q = cells[0]
    case.schedule.burst(tuner, last.symbol + 1, [(kmin, i, q)], start=start, check=False)
    burst = case.schedule.burst(other, symbol, cells[1:], start=start + 2)
    burst.position = position
    bring_up(case, tuner)
    case.idle(300)
    status_reads(case, case.schedule.now)


def run_reset_axi():
    case = Case("reset_axi")
    case.configure(BG, mode=D, occupancy=3)
    case.sources[FG] = TunerSource(FG, A, 3, 91, Channel(gain=1.0, phase=-0.3, slope=0.01, noise=0.01, seed=12),
                                   frame_pos=12, symbol=14)
    case.sources[BG] = TunerSource(BG, D, 3, 92, Channel(gain=1.0, phase=0.9, slope=0.02, noise=0.01, seed=13),
                                   frame_pos=18, symbol=2)
    case.idle(100)
    case.pairs(34)
    foreground = case.burst(FG)
    reset_at = foreground.start + 101
    length = 20
    case.schedule.axi_reset(length, cycle=reset_at)
    release = reset_at + length
    first_access = release + (release & 1) + 6
    case.read(registers.ADDRESS_TUNER_CONFIG[BG], cycle=first_access)
    case.read(registers.ADDRESS_ESTIMATOR_CONFIG, cycle=first_access + 16)
    case.read(registers.ADDRESS_SYNC_STATUS[BG], cycle=first_access + 32)
    case.burst(BG)
    case.pairs(4)
    case.read(registers.ADDRESS_ALARM, cycle=case.schedule.now + 40)
    case.read(registers.ADDRESS_FAC_COUNT[FG], cycle=case.schedule.now + 56)
    case.idle(100)
    case.configure(BG, mode=D, occupancy=3)
    case.idle(100)
    case.pairs(36)
    case.idle(300)
    status_reads(case, case.schedule.now)
    return case


def run_restart():
    case = Case("restart")
    shifts(case)
    case.configure(BG, mode=C, occupancy=3)
    fg = TunerSource(FG, A, 3, 101, Channel(gain=1.0, phase=0.5, slope=0.02, noise=0.01, seed=14),
                     frame_pos=12, symbol=6, plain_frames=(4, 5))
    bg = TunerSource(BG, C, 3, 102, Channel(gain=0.9, phase=-0.7, slope=0.03, noise=0.01, seed=15),
                     frame_pos=17, symbol=20, plain_frames=(6, 7))
    case.sources[FG] = fg
    case.sources[BG] = bg
    case.idle(100)
    case.pairs(24)
    case.burst(FG, skip=1)
    case.burst(BG)
    case.pairs(30)
    case.idle(80)
    case.configure(BG, mode=D, occupancy=3)
    case.idle(80)
    bg.set_mode(D, 3, frame_pos=21)
    case.pairs(20)
    while fg.frame_index <= 6:
        case.pairs(1)
    case.pairs(12)
    case.idle(80)
    case.configure(FG, mode=B, occupancy=3)
    case.idle(80)
    fg.set_mode(B, 3, frame_pos=13)
    case.pairs(24)
    while bg.frame_index <= 8:
        case.pairs(1)
    case.pairs(12)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now))

    undefined_occupancy(case, BG)
    occupancy_change_at_min_gap(case, BG)
    return case


# OCCUPANCY CHANGES
def undefined_occupancy(case, tuner):
    # Mode D defines no occupancy 0, so the range stays occupancy 3's with its boosted edge pilots, while the
    # change of the field restarts the count.
    source = case.sources[tuner]
    if not in_sync(case, tuner) or source.mode != D or source.occupancy != 3:
        raise CaseError("undefined occupancy: tuner %d is not synced in mode D, occupancy 3" % tuner)
    case.idle(40)
    case.configure(tuner, mode=D, occupancy=0)
    case.idle(40)
    bring_up(case, tuner)
    case.burst(tuner)
    case.idle(300)
    case.schedule.at(status_reads(case, case.schedule.now, tuners=(tuner,)))


def occupancy_change_at_min_gap(case, tuner):
    # The core sees the new occupancy a few cycles after the last cell, and the next burst follows at the
    # shortest gap that the stream allows.
    source = fresh_tuner(case, tuner, C, 3, 163, Channel(gain=0.95, phase=0.8, slope=-0.02, noise=0.01, seed=27),
                         symbol=14)
    bring_up(case, tuner)
    last = case.burst(tuner)
    case.write(registers.ADDRESS_TUNER_CONFIG[tuner], registers.tuner_config(mode=C, occupancy=5), cycle=last.end + 3)
    source.occupancy = 5
    case.burst(tuner, start=last.end + SAME_TUNER_GAP)
    case.burst(tuner)
    case.idle(300)
    status_reads(case, case.schedule.now, tuners=(tuner,))


def run_tracker():
    case = Case("tracker")
    shifts(case)
    case.write(registers.ADDRESS_TRACKER_CONFIG, registers.tracker_config(kp_shift=1, ki_shift=3))
    case.configure(BG, mode=C, occupancy=3)
    case.sources[FG] = TunerSource(FG, A, 3, 111, Channel(gain=1.0, phase=0.2, slope=0.01, noise=0.01, seed=16),
                                   frame_pos=12, symbol=4, frequency=0.03)
    case.sources[BG] = TunerSource(BG, C, 3, 112, Channel(gain=1.0, phase=1.2, slope=-0.01, noise=0.01, seed=17),
                                   frame_pos=16, symbol=9, frequency=-0.045)
    case.idle(100)
    for _ in range(70):
        case.pairs(1)
    case.idle(300)
    status_reads(case, case.schedule.now)
    return case


# INCOMPLETE BURSTS
# Each tuner's bursts are cut short at several places, one just after a gain pilot, and the same tuner's next
# burst follows 2 to 30 cycles after the cut one's last cell. The interface specification's cell stream rules
# make both incomplete: the cut one has too few cells, the next one comes too soon. Each tuner restarts, and
# complete bursts follow until both tuners are synced again and have given valid output cells. The four
# rounds take the tuners through all four modes.
CUT_ROUNDS = (
    # (fg cut, fg gap, bg cut, bg gap): a cut is a share of the burst's cells, or "pilot" for the cell just
    # after the gain pilot nearest the middle of the burst
    ("pilot", 2, 0.5, 30),
    (0.02, 12, "pilot", 6),
    (0.97, 30, 0.1, 2),
    ("pilot", 20, "pilot", 16),
)
CUT_MODES = ((A, C), (A, C), (B, D), (B, D))


def cut_keep(source, where):
    kmin, kmax = drm.carrier_range(source.mode, source.occupancy)
    if where == "pilot":
        pilots = drm.gain_carriers(source.mode, source.occupancy, source.frame_pos)
        return pilots[len(pilots) // 2] - kmin + 1
    return max(1, int((kmax - kmin + 1) * where))


def output_cells(case, tuner, since):
    return sum(1 for entry in case.receiver.msc if entry[1] == tuner and entry[0] > since)


def run_cut_bursts():
    case = Case("cut_bursts")
    shifts(case)
    case.configure(BG, mode=C, occupancy=3)
    fg = TunerSource(FG, A, 3, 151, Channel(gain=1.0, phase=0.4, slope=0.02, noise=0.01, seed=24),
                     frame_pos=12, symbol=3)
    bg = TunerSource(BG, C, 3, 152, Channel(gain=0.9, phase=-0.6, slope=0.03, noise=0.01, seed=25),
                     frame_pos=17, symbol=25)
    case.sources[FG] = fg
    case.sources[BG] = bg
    sources = (fg, bg)
    case.idle(100)
    for index, (round_plan, modes) in enumerate(zip(CUT_ROUNDS, CUT_MODES)):
        if (fg.mode, bg.mode) != modes:
            case.idle(80)
            case.configure(FG, mode=modes[0], occupancy=3)
            case.configure(BG, mode=modes[1], occupancy=3)
            case.idle(80)
            fg.set_mode(modes[0], 3, frame_pos=9)
            bg.set_mode(modes[1], 3, frame_pos=11)
        # Synced with valid output first
        since = case.schedule.now
        for _ in range(80):
            case.pairs(1)
            if all(case.receiver.acquisition.tuners[tuner].synced and output_cells(case, tuner, since) > 0
                   for tuner in (FG, BG)):
                break
        else:
            raise CaseError("cut_bursts: round %d: the tuners did not sync" % index)
        case.pairs(2)
        # Cut, then the next burst too soon
        for tuner in (FG, BG):
            where, gap = round_plan[2 * tuner], round_plan[2 * tuner + 1]
            cut = case.burst(tuner, keep=cut_keep(sources[tuner], where))
            case.burst(tuner, start=cut.end + gap, check=False)
            if case.schedule.bursts[-1].start - cut.end != gap:
                raise CaseError("cut_bursts: round %d: tuner %d followed after %d cycles, not %d"
                                % (index, tuner, case.schedule.bursts[-1].start - cut.end, gap))
    # Synced with valid output again at the end
    since = case.schedule.now
    for _ in range(80):
        case.pairs(1)
        if all(case.receiver.acquisition.tuners[tuner].synced and output_cells(case, tuner, since) > 0
               for tuner in (FG, BG)):
            break
    else:
        raise CaseError("cut_bursts: the tuners did not sync at the end")
    case.pairs(6)
    case.idle(300)
    status_reads(case, case.schedule.now)
    return case


# IDLE
# One sample per tuner every 2,458 cycles is DRM's 48 kHz at 118.0 MHz. The power window is reported at
# that clock.
IDLE_SPACING = 2458
IDLE_SAMPLES = 24
IDLE_PERIOD_PS = 8474
BENCH_LEAD = 42     # cycle 0 opens 42 clock periods into the bench's run


def synced(case, tuner):
    return case.receiver.acquisition.tuners[tuner].synced and case.receiver.gc_status[tuner]["locked"]


def run_idle():
    case = Case("idle")
    case.configure(FG, mode=C, occupancy=3)
    case.configure(BG, mode=D, occupancy=3)
    case.sources[FG] = TunerSource(FG, C, 3, 141, Channel(gain=1.0, phase=0.6, slope=0.02, noise=0.01, seed=22),
                                   frame_pos=0, symbol=7)
    case.sources[BG] = TunerSource(BG, D, 3, 142, Channel(gain=0.9, phase=-0.8, slope=-0.02, noise=0.01, seed=23),
                                   frame_pos=0, symbol=21)
    case.idle(100)

    # Sync at the fastest rates
    # Modes C and D lock the guard correlator after two windows of samples. A and B need a third, because
    # their deepest tap spans the whole window. Each tuner's first burst is its time reference, so the first
    # sweep syncs it.
    start = case.schedule.now
    fast = 2 * 1280
    streams = [sample_stream(FG, C, 3, 143, fast + IDLE_SAMPLES), sample_stream(BG, D, 3, 144, fast + IDLE_SAMPLES)]
    for index in range(fast):
        for tuner in (FG, BG):
            i, q = streams[tuner][index]
            case.schedule.sample(start + 32 * index + 16 * tuner, tuner, i, q)
    case.burst(FG)
    case.burst(BG)
    settled = start + 32 * fast + 100
    case.advance(settled)
    if not (synced(case, FG) and synced(case, BG)):
        raise CaseError("idle: a tuner is not synced after %d samples" % fast)
    case.schedule.at(status_reads(case, settled))
    case.read(registers.ADDRESS_TIMING[FG])
    case.read(registers.ADDRESS_TIMING[BG])

    # Window of real-rate samples alone
    # The first sample of each slot comes a quarter of the spacing after the slot opens, so the window holds
    # whole sample periods of both tuners and no sample lies on its edges.
    case.idle(256)
    window_start = case.schedule.now
    for index in range(IDLE_SAMPLES):
        for tuner in (FG, BG):
            i, q = streams[tuner][fast + index]
            cycle = window_start + IDLE_SPACING * index + IDLE_SPACING // 4 + IDLE_SPACING // 2 * tuner
            case.schedule.sample(cycle, tuner, i, q)
    window_end = window_start + IDLE_SPACING * IDLE_SAMPLES

    # One symbol of each tuner after the idle, still in sync
    case.schedule.at(window_end + 200)
    case.burst(FG)
    case.burst(BG)
    case.idle(300)
    status_reads(case, case.schedule.now)
    case.finish()

    receiver = case.receiver
    busy = [entry[0] for entry in receiver.msc + receiver.fac + receiver.corr + receiver.control]
    busy += [cycle for burst in case.schedule.bursts for cycle in burst.cycles]
    if any(window_start - 64 <= cycle < window_end for cycle in busy):
        raise CaseError("idle: cells, accesses or outputs inside the window")
    if not (synced(case, FG) and synced(case, BG)):
        raise CaseError("idle: a tuner lost sync")
    case.window = (window_start, window_end)
    return case


def window_text(start, end):
    times = ["%d.%03d" % divmod((cycle + BENCH_LEAD) * IDLE_PERIOD_PS, 1000) for cycle in (start, end)]
    return ("start_cycle = %d\nend_cycle = %d\nperiod_ns = %d.%03d\nfrom_ns = %s\nto_ns = %s\n"
            % ((start, end) + divmod(IDLE_PERIOD_PS, 1000) + tuple(times)))


def build_axi(extra, accesses):
    case = Case("axi")
    shifts(case)
    case.configure(BG, enable=0)
    case.sources[FG] = TunerSource(FG, A, 3, 121, Channel(gain=1.0, phase=0.8, slope=0.015, noise=0.01, seed=18),
                                   frame_pos=13, symbol=12, bad_frames=(2, 4, 6))
    for cycle, kind, address, data, options in accesses:
        if kind == "write":
            case.write(address, data, cycle=cycle, **options)
        elif kind == "read":
            case.read(address, cycle=cycle, **options)
        else:
            case.schedule.collide(address, data, 0, cycle=cycle)
    case.idle(100)
    for index in range(98):
        burst = case.burst(FG, same_gap=SWEEP_GAP + extra.get(index, 0))
        burst.index = index
    case.idle(300)
    case.finish()
    return case


def block_bursts(case):
    """Index of the burst during which each reported block's last FAC cell left."""
    found = []
    for cycle, tuner, alarm, word, passed in case.receiver.fac:
        entered = cycle - 169 - 26
        for burst in case.schedule.bursts:
            if burst.start <= entered <= burst.end:
                found.append((cycle, burst.index, passed))
    return found


def run_axi():
    wanted = (1, 1, 0, None, 0)
    extra = {}
    for _ in range(6):
        blocks = block_bursts(build_axi(extra, []))
        wrong = [entry for entry, parity in zip(blocks, wanted) if parity is not None and entry[0] % 2 != parity]
        if not wrong:
            break
        extra[wrong[0][1]] = extra.get(wrong[0][1], 0) + 1
    else:
        raise CaseError("axi: no schedule puts the FAC blocks on the wanted cycles")
    first, second, third, fourth, fifth = [entry[0] for entry in blocks[:5]]

    accesses = [
        (first - 1, "write", registers.ADDRESS_ALARM, 0x0001, {}),
        (first + 40, "read", registers.ADDRESS_ALARM, 0, {}),
        (second - 1, "write", registers.ADDRESS_FAC_COUNT_CLEAR, 0x1, {}),
        (second + 40, "read", registers.ADDRESS_FAC_COUNT[FG], 0, {}),
        (third - 2, "write", registers.ADDRESS_FAC_COUNT_CLEAR, 0x1, {}),
        (third + 40, "read", registers.ADDRESS_FAC_COUNT[FG], 0, {}),
        (third + 60, "read", registers.ADDRESS_ALARM, 0, {}),
        (fourth + 60, "collide", registers.ADDRESS_ALARM, 0x0001, {}),
        (fourth + 100, "read", registers.ADDRESS_ALARM, 0, {}),
        (fifth, "write", registers.ADDRESS_ALARM, 0x0001, {}),
        (fifth + 40, "read", registers.ADDRESS_ALARM, 0, {}),
    ]
    quiet = 400
    plain = [
        ("collide", registers.ADDRESS_TUNER_CONFIG[BG], registers.tuner_config(enable=0, mode=D, occupancy=3), {}),
        ("read", 0x0FC, 0, {}),
        ("write", 0x100, 0x12345678, {"error": True}),
        ("read", 0xFFC, 0, {}),
        ("write", registers.ADDRESS_ESTIMATOR_CONFIG, registers.estimator_config(9, 8), {"delays": (0, 3, 0)}),
        ("write", registers.ADDRESS_ESTIMATOR_CONFIG, registers.estimator_config(9, 8), {"delays": (3, 0, 0)}),
        ("write", registers.ADDRESS_ESTIMATOR_CONFIG, registers.estimator_config(9, 8), {"delays": (0, 0, 5)}),
        ("read", registers.ADDRESS_ESTIMATOR_CONFIG, 0, {"delays": (0, 5)}),
        ("read", registers.ADDRESS_TUNER_CONFIG[BG], 0, {"delays": (2, 0)}),
        ("write", registers.ADDRESS_TUNER_CONFIG[BG], 0xFFFFFF20, {"strobe": 0x1}),
        ("read", registers.ADDRESS_TUNER_CONFIG[BG], 0, {}),
        ("write", registers.ADDRESS_SYNC_STATUS[FG], 0xFFFFFFFF, {}),
        ("read", registers.ADDRESS_SYNC_STATUS[FG], 0, {}),
        ("read", registers.ADDRESS_FAC_COUNT_CLEAR, 0, {}),
        ("read", registers.ADDRESS_ID, 0, {}),
    ]
    cycle = 120
    for kind, address, data, options in plain:
        accesses.append((cycle, kind, address, data, options))
        cycle += 40
    case = build_axi(extra, accesses)
    if [entry[0] for entry in block_bursts(case)[:5]] != [first, second, third, fourth, fifth]:
        raise CaseError("axi: the accesses moved the FAC blocks")
    return case


RUNS = {
    "workload": run_workload,
    "modes": run_modes,
    "mode_c_channel": run_mode_c_channel,
    "mode_d_min_gap": run_mode_d_min_gap,
    "acquisition": run_acquisition,
    "idle": run_idle,
    "fac": run_fac,
    "reset_core": run_reset_core,
    "reset_axi": run_reset_axi,
    "restart": run_restart,
    "axi": run_axi,
    "tracker": run_tracker,
    "cut_bursts": run_cut_bursts,
}


README = """Test cases
==========

Every folder here is written by ``model/gen_cases.py``, one per bench run, in the format of the testbench
section. Nothing in it is edited by hand: change the generator and run it again.

The idle run syncs both tuners and then sends samples alone, one per tuner every 2,458 cycles, with the AXI
port quiet. Its folder also holds ``window.toml``, which gives that window's first cycle and the cycle after
its last, and both as times in ns from the start of simulation at 8.474 ns (``from_ns`` and ``to_ns`` of a
sign-off power window). The testbench does not read it.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--out", default=CASES)
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(README)
    for name in names:
        case = RUNS[name]()
        if not hasattr(case, "end_cycle"):
            case.finish()
        summary = case.write_files(arguments.out)
        window = getattr(case, "window", None)
        if window is not None:
            with open(os.path.join(arguments.out, name, "window.toml"), "w") as handle:
                handle.write(window_text(*window))
        print("%-15s cycles %7d  cells in %6d  msc out %6d  fac out %2d  corr out %4d"
              % (name, summary["cycles"], summary["cells"], summary["msc"], summary["fac"], summary["corr"]))
        if window is not None:
            print("%-15s window cycles %d to %d" % (name, window[0], window[1]))


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        sys.exit("gen_cases: %s" % error)
