import bisect
import heapq

from . import events, registers
from .acquisition import Acquisition
from .estimator import Estimator
from .fac_decoder import FacDecoder
from .guard_correlator import TunerCorrelator
from .input_stage import InputStage
from .modes import carrier_limits
from .hexio import CaseError
from .schedule import OP_AXI_RESET, OP_COLLIDE, OP_CORE_RESET, OP_READ, OP_TEST_MODE, OP_WRITE

GC_DELAY = 23
RESET_DELAY = 3


def axi_edge(cycle):
    return cycle + (cycle & 1)


class Receiver:
    """Event model of the block at the ports, in core cycles."""

    def __init__(self, taps=4):
        self.taps = taps
        self.heap = []
        self.sequence = 0
        self.epoch = 0
        self.config = registers.Config()
        self.status = registers.Status()
        self.core_reset_until = -1
        self.core_reset_from = None
        self.test_mode = 0
        self.msc = []
        self.fac = []
        self.corr = []
        self.sweep_log = []
        self.gc_log = []
        self.control = []
        self.taken = [0, 0, 0]
        self.probes = {}
        self.reset_core_state(0)
        for tuner in range(2):
            self.pulse_restart(tuner, 4)

    # CORE STATE
    def reset_core_state(self, cycle):
        self.epoch += 1
        self.status.reset()
        self.input_stage = InputStage(self.on_burst_end)
        self.last_port_cell = [None, None]
        self.acquisition = Acquisition(self)
        self.estimator = Estimator(self, self.taps)
        self.fac_decoder = FacDecoder(self)
        self.guard = [TunerCorrelator(), TunerCorrelator()]
        self.gc_status = [{"mode": 0, "locked": 0, "timing": 0} for _ in range(2)]
        self.restarts = [[], []]
        self.synced_history = [[(cycle, 0)], [(cycle, 0)]]

    def in_reset(self, cycle):
        return self.core_reset_from is not None and self.core_reset_from <= cycle <= self.core_reset_until

    # EVENTS
    def schedule(self, cycle, priority, function, *arguments):
        self.sequence += 1
        heapq.heappush(self.heap, (cycle, priority, self.sequence, self.epoch, function, arguments))

    def schedule_control(self, cycle, priority, function, *arguments):
        self.sequence += 1
        heapq.heappush(self.heap, (cycle, priority, self.sequence, None, function, arguments))

    def feed(self, schedule):
        taken = self.taken
        for entry in schedule.control[taken[0]:]:
            self.control.append(list(entry))
            self.schedule_control(entry[0], events.CONTROL, self.control_op, len(self.control) - 1)
        for burst in schedule.bursts[taken[1]:]:
            for index, cycle in enumerate(burst.cycles):
                carrier, i, q = burst.cells[index]
                self.schedule_control(cycle, events.PORT, self.port_cell, burst.tuner, burst.symbol, carrier, i, q)
        for cycle, tuner, i, q in schedule.samples[taken[2]:]:
            self.schedule_control(cycle, events.PORT, self.port_sample, tuner, i, q)
        self.taken = [len(schedule.control), len(schedule.bursts), len(schedule.samples)]

    def advance(self, schedule, until):
        """Feeds new stimulus and runs every event before cycle until."""
        self.feed(schedule)
        while self.heap and self.heap[0][0] < until:
            cycle, priority, sequence, epoch, function, arguments = heapq.heappop(self.heap)
            if epoch is not None and epoch != self.epoch:
                continue
            function(cycle, *arguments)

    def run(self, schedule):
        self.advance(schedule, schedule.duration() + 2000)
        return self

    # PORTS
    def port_cell(self, cycle, tuner, symbol, carrier, i, q):
        if self.in_reset(cycle) or not self.config.enable(tuner):
            return
        mode = self.acquisition.mode(tuner)
        kmin, kmax = carrier_limits(mode, self.config.occupancy(tuner))
        # A first cell needs 32 cycles or more since the tuner's cell before (input stage, Port registers)
        before = self.last_port_cell[tuner]
        spaced = before is None or cycle - before >= 32
        self.last_port_cell[tuner] = cycle
        first = carrier == kmin and spaced
        self.schedule(cycle + 1, events.BUS, self.bus_cell, tuner, symbol, carrier, i, q, first, carrier == kmax)

    def bus_cell(self, cycle, tuner, symbol, carrier, i, q, first, last):
        record = self.input_stage.cell(cycle, tuner, symbol, carrier, i, q, first, last)
        self.acquisition.bus_cell(cycle, tuner, carrier, i, q, first, record)
        if record is not None:
            self.estimator.bus_cell(cycle, tuner, carrier, i, q, first, record)
        self.schedule(cycle + 2, events.BURST, self.idle_check)

    def idle_check(self, cycle):
        stage = self.input_stage
        if stage.last_cell != cycle:
            stage.idle(cycle)

    def on_burst_end(self, record, cycle, complete, gap):
        self.schedule(cycle, events.BURST, self.burst_end, record, complete, gap)

    def burst_end(self, cycle, record, complete, gap):
        self.acquisition.burst_end(record, cycle, complete, gap)
        self.estimator.burst_end(record, cycle, complete)

    def port_sample(self, cycle, tuner, i, q):
        if self.in_reset(cycle) or not self.config.enable(tuner):
            return
        correlator = self.guard[tuner]
        if correlator.sample(i, q, self.config.guard_threshold):
            snapshot = {"mode": correlator.mode, "locked": correlator.locked, "timing": correlator.timing}
            self.schedule(cycle + 1 + GC_DELAY, events.EDGE, self.publish_gc, tuner, snapshot)

    def publish_gc(self, cycle, tuner, snapshot):
        self.gc_status[tuner] = snapshot
        self.gc_log.append((cycle, tuner, dict(snapshot)))

    # PULSES AND HISTORY
    def pulse_restart(self, tuner, cycle):
        pulses = self.restarts[tuner]
        if cycle in pulses:
            return
        bisect.insort(pulses, cycle)
        self.schedule(cycle, events.BURST, self.apply_restart, tuner)

    def apply_restart(self, cycle, tuner):
        self.estimator.restart(tuner, cycle)
        self.fac_decoder.restart(tuner, cycle)

    def restart_between(self, tuner, first, last):
        pulses = self.restarts[tuner]
        index = bisect.bisect_left(pulses, first)
        return index < len(pulses) and pulses[index] <= last

    def restart_at(self, tuner, cycle):
        return self.restart_between(tuner, cycle, cycle)

    def synced_change(self, tuner, cycle, value):
        self.synced_history[tuner].append((cycle, value))

    def synced_in(self, tuner, cycle):
        value = 0
        for start, entry in self.synced_history[tuner]:
            if start <= cycle:
                value = entry
        return value

    def pulse_mode_change(self, tuner, cycle):
        self.schedule(cycle, events.STICKY, self.sticky_alarm, tuner, 2)
        self.schedule(cycle + 1, events.EDGE, self.fac_decoder.alarm_event, tuner, 2)

    def pulse_sync_lost(self, tuner, cycle):
        self.schedule(cycle, events.STICKY, self.sticky_alarm, tuner, 4)
        self.schedule(cycle + 1, events.EDGE, self.fac_decoder.alarm_event, tuner, 4)

    def sticky_alarm(self, cycle, tuner, bits):
        self.status.set_alarm(tuner, bits)

    def alarm_rise(self, tuner, cycle, bits):
        self.status.set_alarm(tuner, bits)

    # OUTPUTS
    def msc_output(self, cycle, tuner, symbol, carrier, cell_i, cell_q, est_i, est_q, csi):
        self.msc.append((cycle, tuner, symbol, carrier, cell_i, cell_q, est_i, est_q, csi))
        self.fac_decoder.msc_cell(cycle, tuner, symbol, carrier, cell_i, cell_q, est_i, est_q)

    def fac_output(self, cycle, tuner, alarm, word, passed):
        self.fac.append((cycle, tuner, alarm, word, passed))
        self.status.count(tuner, passed)
        self.status.fac_word[tuner] = word

    def correction(self, tuner, cycle, word):
        self.corr.append((cycle, tuner, word))

    # CONTROL
    def control_op(self, cycle, index):
        entry = self.control[index]
        op = entry[1]
        arg = entry[2]
        address = arg & 0xFFC
        if op == OP_WRITE:
            delay = max((arg >> 12) & 15, (arg >> 16) & 15)
            commit = axi_edge(cycle) + 2 * delay
            strobe = entry[3] & 15 if entry[3] else 15
            self.mark_response(index, address)
            self.schedule_control(commit + 1, events.CONFIG, self.apply_write, address, entry[4], strobe)
        elif op == OP_READ:
            commit = axi_edge(cycle) + 2 * ((arg >> 12) & 15)
            self.mark_response(index, address)
            self.schedule_control(commit + 1, events.READ, self.sample_read, index, address, False)
            self.schedule_control(commit - 3, events.READ, self.probe_read, index, address)
            self.schedule_control(commit + 5, events.READ, self.probe_read, index, address)
        elif op == OP_COLLIDE:
            commit = axi_edge(cycle)
            self.mark_response(index, address)
            self.schedule_control(commit + 1, events.CONFIG, self.apply_write, address, entry[4], 15)
            self.schedule_control(commit + 1, events.READ, self.sample_read, index, address, True)
        elif op == OP_CORE_RESET:
            # With test_mode high the synchronizer is bypassed, so the reset acts at the port's own edges.
            delay = 0 if self.test_mode else RESET_DELAY
            release = cycle + arg
            self.core_reset_from = cycle + delay
            self.core_reset_until = release + delay - 1
            self.schedule_control(cycle + delay, events.CORE_RESET, self.core_reset, release + delay + 1)
        elif op == OP_AXI_RESET:
            if self.test_mode:
                raise CaseError("AXI reset with test_mode high is not modelled")
            first = axi_edge(cycle)
            self.schedule_control(first + 7, events.CONFIG, self.axi_reset)
        elif op == OP_TEST_MODE:
            self.test_mode = entry[4] & 1

    def mark_response(self, index, address):
        entry = self.control[index]
        if registers.is_mapped(address):
            entry[2] &= ~1
        else:
            entry[2] |= 1

    def core_reset(self, cycle, restart):
        self.reset_core_state(cycle)
        self.synced_history = [[(cycle, 0)], [(cycle, 0)]]
        for tuner in range(2):
            self.acquisition.tuners[tuner].follow = True
            if self.config.enable(tuner):
                self.pulse_restart(tuner, restart)

    def axi_reset(self, cycle):
        before = [self.config.enable(tuner) for tuner in range(2)]
        self.config.reset()
        self.config_changed(cycle, before)

    def apply_write(self, cycle, address, data, strobe):
        before = [self.config.enable(tuner) for tuner in range(2)]
        self.config.write(address, data, strobe)
        self.config_changed(cycle, before)
        if address == registers.ADDRESS_ALARM and strobe & 3:
            for tuner in range(2):
                if strobe >> tuner & 1 and (data >> (8 * tuner)) & 7:
                    self.schedule_control(cycle, events.CLEAR, self.clear_alarm, tuner)
        if address == registers.ADDRESS_FAC_COUNT_CLEAR and strobe & 1:
            for tuner in range(2):
                if (data >> tuner) & 1:
                    self.schedule_control(cycle, events.CLEAR, self.clear_counts, tuner)

    def clear_alarm(self, cycle, tuner):
        if not self.in_reset(cycle):
            self.status.clear_alarm(tuner)

    def clear_counts(self, cycle, tuner):
        if not self.in_reset(cycle):
            self.status.clear_counts(tuner)

    def config_changed(self, cycle, before):
        if self.in_reset(cycle):
            return
        for tuner in range(2):
            now = self.config.enable(tuner)
            if before[tuner] and not now:
                self.acquisition.tuner_disable(tuner, cycle)
            elif now and not before[tuner]:
                self.acquisition.tuner_enable(tuner, cycle)

    def sample_read(self, cycle, index, address, collision):
        entry = self.control[index]
        value, _ = registers.read_register(address, self.config, self.status, self.sync_fields, self.in_reset(cycle))
        if collision:
            entry[3] = value
        else:
            entry[4] = value

    def probe_read(self, cycle, index, address):
        value, _ = registers.read_register(address, self.config, self.status, self.sync_fields, self.in_reset(cycle))
        self.probes.setdefault(index, []).append((cycle, value))

    def unsteady_reads(self):
        """Reads whose register changes within four cycles of the sampling edge."""
        found = []
        for index, probes in self.probes.items():
            entry = self.control[index]
            if any(value != entry[4] for _, value in probes):
                found.append((entry[0], entry[2] & 0xFFF, [(cycle, hex(value)) for cycle, value in probes], hex(entry[4])))
        return found

    def sync_fields(self, tuner):
        fields = self.acquisition.status(tuner)
        gc = self.gc_status[tuner]
        fields.update({"gc_mode": gc["mode"], "gc_locked": gc["locked"], "gc_timing": gc["timing"]})
        return fields
