import os
import re

from . import hexio, registers
from .hexio import CaseError
from .receiver import Receiver
from .schedule import SAME_TUNER_GAP, Schedule

CYCLE_BUDGET = 300000
TOP_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "sardinia_fac.sv")


def design_taps():
    # The bench cannot override parameters, so the cases follow the top's default FI_TAPS.
    with open(TOP_RTL) as source:
        found = re.search(r"parameter\s+int\s+FI_TAPS\s*=\s*(\d+)", source.read())
    if found is None:
        raise CaseError("FI_TAPS default not found in " + TOP_RTL)
    return int(found.group(1))


class Case:
    def __init__(self, name, taps=None):
        self.name = name
        self.schedule = Schedule()
        self.receiver = Receiver(design_taps() if taps is None else taps)
        self.sources = [None, None]
        self.feedback = [True, True]
        self.exact_reads = set()
        self.schedule.at(16)

    # CONFIGURATION
    def write(self, address, data, **options):
        return self.schedule.write(address, data, **options)

    def read(self, address, check_mask=0xFFFFFFFF, cycle=None, **options):
        return self.schedule.read(address, 0, check_mask, cycle=cycle, **options)

    def configure(self, tuner, enable=1, mode_auto=0, mode=0, occupancy=3):
        return self.write(registers.ADDRESS_TUNER_CONFIG[tuner], registers.tuner_config(enable, mode_auto, mode, occupancy))

    # TRAFFIC
    def advance(self, cycle):
        self.receiver.advance(self.schedule, cycle)

    def burst_start(self, tuner, gap=2, same_gap=SAME_TUNER_GAP):
        schedule = self.schedule
        start = schedule.earliest_burst(tuner)
        if schedule.last_cell is not None:
            start = max(start, schedule.last_cell + gap)
        last = schedule.last_end[tuner]
        if last is not None:
            start = max(start, last + same_gap)
        return start

    def symbol_cells(self, tuner, start, skip=0):
        """The source's next symbol, with the front end's correction as it stands before start."""
        source = self.sources[tuner]
        self.advance(start - 1)
        if self.feedback[tuner]:
            source.correction = self.receiver.acquisition.corr_word[tuner] / 65536.0
        return source.burst(skip)

    def burst(self, tuner, gap=2, same_gap=SAME_TUNER_GAP, start=None, skip=0, keep=None, check=True):
        # keep cuts the burst after its first keep cells, and check=False lets the burst follow the same
        # tuner's last one closer than the stream contract allows: both make incomplete bursts.
        if start is None:
            start = self.burst_start(tuner, gap, same_gap)
        symbol, position, cells = self.symbol_cells(tuner, start, skip)
        if keep is not None:
            cells = cells[:keep]
        burst = self.schedule.burst(tuner, symbol, cells, start=start, check=check)
        burst.position = position
        return burst

    def pairs(self, count, gap=2, order=(0, 1)):
        for _ in range(count):
            for tuner in order:
                self.burst(tuner, gap=gap)

    def idle(self, cycles):
        self.schedule.at(max(self.schedule.now, (self.schedule.last_cell or 0)) + cycles)

    # RESULTS
    def finish(self, margin=400):
        schedule = self.schedule
        schedule.check_samples()
        self.advance(schedule.now)
        receiver = self.receiver
        latest = max([schedule.now, (schedule.last_cell or 0) + 60] + [entry[0] + 60 for entry in schedule.samples]
                     + [entry[0] for entry in receiver.fac] + [entry[0] for entry in receiver.corr])
        self.end_cycle = schedule.end(latest + margin)
        receiver.run(schedule)
        for entry in receiver.msc + receiver.fac + receiver.corr:
            if entry[0] >= self.end_cycle:
                raise CaseError("%s: output at %d after the end" % (self.name, entry[0]))
        cycles = [entry[0] for entry in receiver.msc]
        if any(after - before < 2 for before, after in zip(cycles, cycles[1:])):
            raise CaseError("%s: output cells closer than two cycles" % self.name)
        cycles = [entry[0] for entry in receiver.fac]
        if any(after <= before for before, after in zip(cycles, cycles[1:])):
            raise CaseError("%s: two FAC words in one cycle" % self.name)
        unsteady = [entry for entry in receiver.unsteady_reads() if entry[0] not in self.exact_reads]
        if unsteady:
            raise CaseError("%s: reads of changing registers %s" % (self.name, unsteady))
        if self.end_cycle > CYCLE_BUDGET:
            raise CaseError("%s: %d cycles over the budget" % (self.name, self.end_cycle))
        return receiver

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        receiver = self.receiver
        schedule = self.schedule
        control = sorted(receiver.control, key=lambda entry: entry[0])
        hexio.write_words(folder, "control", [hexio.control_word(*entry) for entry in control])
        hexio.write_words(folder, "samples", [hexio.sample_word(*entry) for entry in sorted(schedule.samples)])
        cells = []
        for burst in schedule.bursts:
            for index, cycle in enumerate(burst.cycles):
                carrier, i, q = burst.cells[index]
                cells.append((cycle, hexio.cell_word(cycle, burst.tuner, burst.symbol, carrier, i, q)))
        cells.sort(key=lambda entry: entry[0])
        hexio.write_words(folder, "cells", [word for _, word in cells])
        hexio.write_words(folder, "expect_msc", [hexio.msc_word(*entry[1:]) for entry in receiver.msc])
        hexio.write_words(folder, "expect_fac", [hexio.fac_word(entry[1], entry[2], entry[3]) for entry in receiver.fac])
        hexio.write_words(folder, "expect_corr", [hexio.corr_word(entry[1], entry[2]) for entry in receiver.corr])
        return {"cycles": self.end_cycle, "cells": len(cells), "msc": len(receiver.msc),
                "fac": len(receiver.fac), "corr": len(receiver.corr), "control": len(control),
                "samples": len(schedule.samples)}
