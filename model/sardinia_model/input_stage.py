class BurstRecord:
    def __init__(self, tuner, symbol):
        self.tuner = tuner
        self.symbol = symbol
        self.cells = []                 # (bus cycle, carrier, i, q, first, last)
        self.ok = False


class InputStage:
    def __init__(self, on_end):
        self.on_end = on_end
        self.reset()

    def reset(self):
        self.burst = None
        self.expected = None
        self.last_cell = None
        self.last_complete = [None, None]

    def cell_before(self, cycle):
        return self.last_cell == cycle - 1

    def cell(self, cycle, tuner, symbol, carrier, i, q, first, last):
        before = self.cell_before(cycle)
        entry = (cycle, carrier, i, q, first, last)
        burst = self.burst
        if burst is not None:
            fits = (not before and tuner == burst.tuner and symbol == burst.symbol and carrier == self.expected)
            if fits:
                burst.cells.append(entry)
                self.expected = carrier + 1
                if last:
                    self.finish(cycle, burst.ok)
                self.last_cell = cycle
                return burst
            self.finish(cycle, False)
            if not first:
                self.last_cell = cycle
                return None
        burst = BurstRecord(tuner, symbol)
        burst.ok = first and not before
        burst.cells.append(entry)
        self.burst = burst
        self.expected = carrier + 1
        if last:
            self.finish(cycle, False)
        self.last_cell = cycle
        return burst

    def idle(self, cycle):
        """Rule 3, called for a cycle without a cell on the bus."""
        if self.burst is not None and not self.cell_before(cycle):
            self.finish(cycle, False)

    def finish(self, cycle, complete):
        burst = self.burst
        self.burst = None
        tuner = burst.tuner
        stored = self.last_complete[tuner]
        gap = stored is not None and burst.symbol != (stored + 1) % 32
        if complete:
            self.last_complete[tuner] = burst.symbol
        self.on_end(burst, cycle + 1, complete, gap)
