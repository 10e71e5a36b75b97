--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -891,6 +891,116 @@
     return case
 
 
+# A1 CRC ALARM
+# Blocks are reported from frame 2 of each tuner, bg's before fg's. Frame 9 of both is dropped, bg's at the
+# front end by a gap in fft_symbol and fg's in the last cycle of its restart window by a short burst, whose
+# restart also drops fg's frame 10. Every block after the core reset fails.
+ALARM_FG_BAD = (2, 3, 4, 6, 8, 10, 11) + tuple(range(12, 24))
+ALARM_BG_BAD = (2, 4, 5, 6, 9, 10, 11) + tuple(range(12, 24))
+ALARM_DROPPED_FRAME = 9
+ALARM_BLOCKS_BEFORE_RESET = 18
+ALARM_BLOCKS = 22
+SHORT_BURST_CELLS = 4
+
+
+def build_alarm_a1(extra, accesses, short=None):
+    case = Case("alarm_a1")
+    shifts(case)
+    case.write(registers.ADDRESS_ACQUISITION_CONFIG, registers.acquisition_config(offset_range=2))
+    case.configure(FG, mode=B, occupancy=0)
+    case.configure(BG, mode=B, occupancy=0)
+    case.read(registers.ADDRESS_ID)
+    for cycle, kind, address, data in accesses:
+        if kind == "write":
+            case.write(address, data, cycle=cycle)
+        else:
+            case.read(address, cycle=cycle)
+    fg = TunerSource(FG, B, 0, 131, Channel(gain=1.0, phase=0.6, slope=0.02, noise=0.02, seed=20),
+                     frame_pos=2, symbol=3, bad_frames=ALARM_FG_BAD)
+    bg = TunerSource(BG, B, 0, 132, Channel(gain=0.9, phase=-1.2, slope=-0.03, noise=0.02, seed=21),
+                     frame_pos=9, symbol=17, bad_frames=ALARM_BG_BAD)
+    case.sources[FG] = fg
+    case.sources[BG] = bg
+    case.idle(100)
+
+    def send_short_burst(start):
+        case.advance(start - 1)
+        fg.correction = case.receiver.acquisition.corr_word[FG] / 65536.0
+        symbol, position, cells = fg.burst()
+        case.schedule.burst(FG, symbol, cells[:SHORT_BURST_CELLS], start=start)
+
+    def pairs_until(blocks):
+        while len(case.receiver.fac) < blocks:
+            case.burst(FG, gap=2 + extra.get(len(case.schedule.bursts), 0))
+            if short is not None and len(case.schedule.bursts) - 1 == short[0]:
+                send_short_burst(short[1])
+            skip = int(bg.frame_index - 1 == ALARM_DROPPED_FRAME and bg.frame_pos == 4)
+            case.burst(BG, gap=2 + extra.get(len(case.schedule.bursts), 0), skip=skip)
+
+    pairs_until(ALARM_BLOCKS_BEFORE_RESET)
+    case.idle(200)
+    reset_at = case.schedule.now
+    case.advance(reset_at)
+    case.restarts_before_reset = list(case.receiver.restarts[FG])
+    case.schedule.core_reset(20, cycle=reset_at)
+    case.schedule.at(reset_at + 60)
+    pairs_until(ALARM_BLOCKS)
+    case.idle(300)
+    status_reads(case, case.schedule.now)
+    case.finish()
+    return case
+
+
+def place_short_burst(extra):
+    """Index of the fg burst after which a short burst restarts fg in the cycle before the dropped block's
+    fac_valid, and the short burst's start."""
+    case = build_alarm_a1(extra, [])
+    valid = [entry[0] for entry in case.receiver.fac if entry[1] == FG][ALARM_DROPPED_FRAME - 2]
+    entered = valid - 169 - 26
+    index = [number for number, burst in enumerate(case.schedule.bursts)
+             if burst.tuner == FG and burst.start <= entered <= burst.end][0]
+    trial = case.schedule.bursts[index].end + SAME_TUNER_GAP
+    pulses = build_alarm_a1(extra, [], (index, trial)).restarts_before_reset
+    start = valid - 1 - (min(pulse for pulse in pulses if pulse > trial) - trial)
+    if start < trial or valid - 1 not in build_alarm_a1(extra, [], (index, start)).restarts_before_reset:
+        raise CaseError("alarm_a1: the short burst misses the last cycle of the restart window")
+    return index, start
+
+
+def run_alarm_a1():
+    # The clear of fg's first CRC alarm acts at the edge that raises it, and bg's first one edge later, so the
+    # first must come on an odd cycle and the second on an even one. A cycle of gap moves a block.
+    wanted = {3: 1, 6: 0}
+    extra = {}
+    for _ in range(4):
+        case = build_alarm_a1(extra, [])
+        reports = [entry[0] for entry in case.receiver.fac]
+        wrong = [index for index, parity in sorted(wanted.items()) if reports[index] % 2 != parity]
+        if not wrong:
+            break
+        after = reports[wrong[0] - 1]
+        burst = min(index for index, entry in enumerate(case.schedule.bursts) if entry.start > after)
+        extra[burst] = extra.get(burst, 0) + 1
+    else:
+        raise CaseError("alarm_a1: no schedule puts the CRC alarms on the wanted cycles")
+    short = place_short_burst(extra)
+    reports = [entry[0] for entry in build_alarm_a1(extra, [], short).receiver.fac]
+
+    # Counters and sticky alarms after every block, then a clear of both tuners' alarms
+    accesses = []
+    for cycle in reports:
+        accesses.append((cycle + 24, "read", registers.ADDRESS_FAC_COUNT[FG], 0))
+        accesses.append((cycle + 40, "read", registers.ADDRESS_FAC_COUNT[BG], 0))
+        accesses.append((cycle + 56, "read", registers.ADDRESS_ALARM, 0))
+        accesses.append((cycle + 72, "write", registers.ADDRESS_ALARM, 0x0707))
+    accesses.append((reports[3] - 1, "write", registers.ADDRESS_ALARM, 0x0001))
+    accesses.append((reports[6], "write", registers.ADDRESS_ALARM, 0x0100))
+    case = build_alarm_a1(extra, sorted(accesses), short)
+    if [entry[0] for entry in case.receiver.fac] != reports:
+        raise CaseError("alarm_a1: the accesses moved the FAC blocks")
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "modes": run_modes,
@@ -905,6 +1015,7 @@
     "axi": run_axi,
     "tracker": run_tracker,
     "cut_bursts": run_cut_bursts,
+    "alarm_a1": run_alarm_a1,
 }
 
 
--- a/model/sardinia_model/fac_decoder.py
+++ b/model/sardinia_model/fac_decoder.py
@@ -119,6 +119,7 @@
         self.buffer_busy_until = [-1, -1]
         self.decoder_idle_from = 0
         self.alarm = [0, 0]
+        self.last_failed = [False, False]
 
     # FRONT END
     def msc_cell(self, cycle, tuner, symbol, carrier, cell_i, cell_q, est_i, est_q):
@@ -183,7 +184,11 @@
         if self.core.restart_between(tuner, block.first_cycle, cycle - 1):
             return
         passed = crc_passes(word)
-        self.alarm_set(tuner, cycle, 0 if passed else self.alarm[tuner] | 1)
+        if passed:
+            self.alarm_set(tuner, cycle, 0)
+        elif self.last_failed[tuner]:
+            self.alarm_set(tuner, cycle, self.alarm[tuner] | 1)
+        self.last_failed[tuner] = not passed
         self.core.fac_output(cycle, tuner, self.alarm[tuner], word, passed)
 
     def alarm_event(self, cycle, tuner, bits):
--- a/model/sardinia_model/registers.py
+++ b/model/sardinia_model/registers.py
@@ -1,6 +1,6 @@
 from .fixed import unsigned
 
-ID_VALUE = 0x53460100
+ID_VALUE = 0x53460101
 
 ADDRESS_ID = 0x000
 ADDRESS_TUNER_CONFIG = (0x010, 0x014)
