Testbench
=========

The top-level testbench (``sardinia_fac_tb``) drives the block only through its ports and checks it against
the test cases that the reference model writes. It was written from this specification, not from the RTL. It
instantiates the block once as ``dut`` with its default parameters, reads the case files with ``$readmemh`` and
writes no files. The simulator runs it once per run, selected by ``+test=<name>``, and passes it
``+period_ns``, from which one process makes ``core_clk`` and ``axi_clk`` at twice that period with their
rising edges aligned.

Timing
------

All driving and checking happens at the falling edge of ``core_clk``. Inputs driven there are sampled at the
next rising edge, and outputs read there are the values that this edge samples, so both belong to the same
cycle of the case files. Cycle 0 is the first rising edge at which both reset ports are high. The initial
reset holds both ports low for 40 core cycles, and cycle 0 always falls on an AXI edge, so that AXI edges are
the even cycles.

Stimulus and expected outputs come from six files per case, each closed by an all-ones word. A missing file or
end word fails the run, and so does stimulus out of cycle order or left over at the end.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - run
     - what it shows
     - finding
   * - ``workload``
     - fg in mode A and bg in mode D with bursts back to back, both synced, FAC blocks and correction words.
       Prints the output rate and the worst latency and gives the activity for power.
     - R6
   * - ``modes``
     - each tuner alone through modes and occupancies by configuration, the latency of every cell in every
       mode, the first and last carriers of each burst included
     - R7, R9
   * - ``mode_c_channel``
     - mode C with a channel that changes every symbol, cell by cell against the model
     - R1
   * - ``mode_d_min_gap``
     - mode D with 32 cycles between bursts of one tuner, the latency of every cell
     - R2
   * - ``acquisition``
     - frame start and integer offset from an unknown start with random data, a phase slope and a nonzero
       offset, mode B on the other tuner, the mode decision from samples with mode_auto on both tuners, and
       the loss of the guard correlator's lock. Then silent cells: the loss of sync of a synced tuner, and
       sweeps that find no frame and leave the offset and correction word alone.
     - R3, S2
   * - ``fac``
     - FAC blocks with good and bad CRC, alarms and counters, blocks of both tuners close together, blocks
       too noisy to decode without errors
     -
   * - ``reset_core``
     - core reset alone in mid-traffic, an AXI access and a burst in the first cycle after it ends, the
       restart of the output, then the same with ``test_mode`` high. Then bursts that break the stream
       contract while a tuner gives valid output: a cell tagged with the other tuner, cells one cycle early,
       a cell after Kmax, an occupancy write inside a burst and a burst that stops in the middle. Then an
       occupancy write inside a burst between two fields of one range. Last, bursts of one tuner 27 and 17
       cycles after its last cell, and a cell at its Kmin two cycles after it in the other tuner's burst.
     - R4, R5, S3
   * - ``reset_axi``
     - AXI reset alone in mid-traffic, an access in the first cycle after it ends, configuration back to its
       reset values and the core's reaction
     - R4, S3
   * - ``restart``
     - restart after a mode change, a gap in ``fft_symbol`` and a loss of sync on each tuner, output invalid
       until the first valid symbol of each mode. Then an occupancy that the mode does not define, which
       restarts the count and keeps occupancy 3's range and boosted edge pilots, and an occupancy change
       that the core sees between two bursts 32 cycles apart.
     - R5, S1
   * - ``axi``
     - read and write of one register in one cycle, write-one-to-clear against a hardware set, counter clear
       against a count, unmapped addresses, AW before W and W before AW, back-pressure on B and R
     -
   * - ``tracker``
     - fractional frequency offset, the pilot tracker's loop and its correction words
     -

Checkers
--------

Each checker prints one summary line at the end of the run, followed by the figures and ``BENCH PASS`` or
``BENCH FAIL``.

- MSC. Every cycle with ``msc_valid`` high is compared with the next expected word, all 80 bits exactly. The
  run fails on an extra cell, and at the end on any expected cell not seen.
- FAC. Every ``fac_valid`` pulse is compared with the next expected tuner, alarm of that tuner and word.
- Correction words. Each port is compared with the expected words of its tuner, in order.
- Latency. The bench keeps the cycle at which each carrier of each tuner last entered on ``fft_*``. Every
  output cell is measured from that cycle, and the run fails when a latency differs from the constant of the
  cell store section or exceeds 26 cycles. ``FIGURE cell_latency_cycles`` gives the worst latency of the run.
- Output rate. Inside an output burst (same tuner and symbol) every cell must follow the previous one by
  exactly two cycles, one carrier higher. ``FIGURE cycles_per_cell`` gives the mean spacing.
- AXI accesses. Writes check ``s_axi_bresp``, reads check ``s_axi_rresp`` and the data under the case's mask,
  and a collision checks the read data in full.

Assertions
----------

Reset windows count edges of the domain clock from the first edge that samples the port at its new level, as
the interface specification's reset section does.

- ``msc_valid``, ``fac_valid``, both ``corr_valid`` and both alarm outputs are low from edge 5 of a core
  reset to edge 4 of its release, edges included. With ``test_mode`` high at the assertion the internal
  reset follows the port, so the window runs from edge 2 to edge 1 of the release.
- AXI readies and response valids are low from edge 4 of an AXI reset to edge 3 of its release.
- After each reset, an AXI access is presented in the first cycle after the reset ends and must be accepted
  there (edge 4 of an AXI release, the first AXI edge from core edge 4 of a core release, or from core edge 1
  with ``test_mode`` high). When the case has no read at that edge, the bench reads ``ID`` there and checks
  its value.
- The data outputs (``msc_*`` beside ``msc_valid``, ``fac_tuner``, ``fac_word`` and both ``corr_word``) are
  zero in the same core reset window and change only in a cycle in which their valid is high.
- ``msc_valid`` is never high in two consecutive cycles.
- ``s_axi_bvalid`` rises exactly one AXI cycle after the write commits and never before both AW and W were
  accepted. ``s_axi_rvalid`` rises exactly two AXI cycles after the AR handshake.
- A response holds its valid, response code and data until its ready.
- ``s_axi_awready`` and ``s_axi_wready`` are low from their own handshake until the B handshake and high
  when no write is in progress. ``s_axi_arready`` is low from the AR handshake until the R handshake and high
  otherwise.
- Every AXI access completes within 256 AXI cycles, and a watchdog ends the run 10,000 cycles after the
  case's end.

AXI host
--------

The host issues the accesses of the case in file order, at the first AXI edge at or after their cycle. The
write and read channels run in parallel, one access each. Above the address, bits 15:12 of the access's
argument delay AW or AR, bits 19:16 delay W and bits 23:20 hold B or R waiting for its ready, all in AXI
cycles, which gives the orderings and back-pressure of the ``axi`` run. A write with a nonzero mask field
takes its byte strobes from its low four bits. Address bit 0 is ignored by the slave and marks an access that
must answer SLVERR.

A control word with op ``0x12`` sets ``test_mode`` to bit 0 of its data. The bench fails the run when
``test_mode`` changes inside a core reset window or when an AXI reset comes with ``test_mode`` high, because
the specification gives no AXI window for that case.

The host resets its side of the port with the AXI reset. It drops its valids when the port falls, presents
nothing until the port is released, and forgets a transaction that was partly accepted when the slave's reset
acts. Accesses not yet presented wait for the release.

Not checked
-----------

- The bench cannot override ``FI_TAPS``, so the latency is measured with the default of two taps only.
- ``scan_en`` and ``scan_in`` are held low, and ``scan_out`` is not checked. ``test_mode`` is high only in
  the second part of the ``reset_core`` run, and never during an AXI reset.
- The alarm outputs are levels that can change between FAC blocks. They are compared at each ``fac_valid``,
  in the reset windows and through the cases' reads of ``ALARM`` only.
- The stream contract on the inputs (burst shape, gaps, sample spacing) is the cases' duty and is not
  checked by the bench.
- A valid output cell that the design drops is found only when the next valid cell is compared with the
  expected one, or at the end of the run. The bench therefore reports it at that later cycle, as a mismatch
  that names the dropped cell as expected.

Mutants
-------

The sign-off mutant check catches 27 of 30 mutants over all modules and 18 of 20 in control logic with the
runs above (sign-off run of commit ``66359b3``). Two mutants of the mended cell store are caught only by the
last two parts of ``reset_core``:

- The break for a missing next cell held off in the burst check. The burst that stops after carrier 61 then
  gives carriers 54 and 55 valid, because the restart acts only from carrier 56 on.
- bg's context occupancy loaded in every cycle except at its first cell. The burst with the write inside is
  then counted with the new field, so the next burst does not restart the count and its output stays valid.

Five survivors are left. By our reading of the RTL, none of them changes an output, but no proof of that has
finished:

- ``sf_freq_interp``, the constant of the zero-coefficient test inverted. That arm only matters when the
  coefficient is zero, and the tap value is then multiplied by that same zero.
- ``sf_clock_gate`` of the add-compare-select array, enable stuck at 1. The metrics drift between blocks, but
  every block starts with six forced steps, after which the metrics differ from the correct ones by one
  common offset, and the compare works on differences modulo 512. It is a power-saving enable only.
- ``sf_cell_store``, the test that lets the count of the estimator's clock gate (``active_count``) run down
  stuck at 0. The gate then stays open from the first cell on. Every register behind the gate loads under a
  valid flag of the cell stream or of the gain-reference schedule, or shifts values that only those flags
  qualify, and all of those flags are low 31 cycles after the last cell. The extra edges load nothing that
  an output reads before the next burst has written it again. It is a power-saving enable only.
- ``sf_sram_512x32`` of bg's gain-reference memory, the read flag of the wrapper stuck at 1, so the read
  register loads the macro's output in every cycle. The gain-reference unit uses the register only two
  cycles after its own read request, and the load before that use is a read load in the correct design
  too.
- ``sf_frame_sync``, the loss-of-sync update of the bg tuner's candidate symbol stuck off. The stale
  candidate could only matter if the sweep that starts at the loss burst found the frame at offset 0, just
  after that burst's own frame check at offset 0 failed, and every later unsynced burst rewrites it. We
  found no legal input that reaches this case.

On the RTL of the 125 MHz speed grade the check gives the same figures from the same tests, with the same
five survivors, and ``reset_core`` catches both cell-store mutants there too.

Revision A1
-----------

A1's bench is this bench with a patch applied to a copy in ``build/a1/src``. It reads its cases from the A1
copy of the cases (``build/a1/src/tests/cases``), expects the A1 value of ``ID`` at every reset probe, and adds
one checker and one run.

- CRC alarm. Bit 0 of each tuner's alarm output may change only in a cycle in which ``fac_valid`` is high for
  that tuner, or around a core reset (from the assertion to one cycle past the reset window). The checker
  prints ``SUMMARY alarm`` with the number of rises of each tuner. Together with the alarm compared at every
  ``fac_valid`` and the sticky reads of ``ALARM``, this shows that a single failing block never raises the
  alarm, even for one cycle.
- ``alarm_a1`` runs the A1 alarm rule through both tuners, a gap in ``fft_symbol``, a short burst whose
  restart falls in the last cycle of a block's restart window, and a core reset, with the counters and
  ``ALARM`` read after every block. The reference model and test cases section gives its content.

On A1's RTL the mutant check caught 28 of 30 mutants over all modules and 18 of 20 in control logic, with
the survivors of that time. These figures date from before the cell store was mended and were not taken
again. One drawn mutant lies in the new flag (its reset held on), and the ``fac`` run catches it.
``alarm_a1`` was also run against five hand-made faults of the new logic (one flag for both tuners, a flag
cleared by a restart, a flag updated by a block that a restart drops in its last cycle, a flag without reset,
and the alarm cleared one cycle late), and it failed on each.

Low-power derivative
--------------------

LP is judged by this bench as it stands, with ``idle`` as its twelfth run (reference model and test cases
section). The bench compares some outputs only at their valid, so LP's function is also judged by a lock-step
simulation (``make lp-lockstep``): a top named ``sardinia_fac`` holds LP and the base, renamed, drives both
from the bench's inputs, hands LP's outputs to the bench and compares all 27 outputs in four states at every
rising edge of ``core_clk`` from the first reset on. An unknown bit on either side counts as a difference,
even where both sides hold the same unknown. A run passes with ``BENCH PASS``, no differing output and
exit 0. Besides the design's own runs, every lock-step run also makes ``cut_bursts`` (reference model and test
cases section, Incomplete bursts). Each run also counts the writes of an unknown address or word into either
tuner's gain-reference memory and compares both copies' gain-reference outputs, which fails no run by itself
(gain reference section, Pipeline of the 125 MHz speed grade). Its own wrong copies in lp/lockstep make it fail: LP's cell-store burst gate without the restart, and
the base with its alarm registers gated by the FAC report alone, which the bench passes.

On LP's RTL the mutant check catches 28 of 30 over all modules (three more proved equivalent) and 17 of 20
in control logic (two more proved equivalent), in the sign-off run of commit ``66359b3``. The draw changes
with the RTL, and that run drew one survivor that earlier draws did not, the last in the list below. Each of
the others was traced to the registers that read it, and each was run as a wrong copy of LP's RTL through the
lock-step comparison of all twelve runs, which found no output differing in any cycle. By the traces, no legal input can show any
of them at an output, so no test can be given for them. None has a finished proof, and they stay open. The
wrong copies of the first three are kept in lp/lockstep/survivors
(``make lp-lockstep LOCKSTEP_PATCH=lp/lockstep/survivors/mutant_99.patch``). That folder also holds
``mutant_21.patch``, the CORDIC gate's clock inverted, which the current draw no longer picks.

- ``reset`` left out of the soft-group gate's enable in the FAC front end. The gate then misses only the
  first edge of a reset, because ``soft_refresh`` is the reset delayed by one cycle and opens the gate at the
  next edge. In that cycle only the branch-metric register can take the stale soft group, and only while
  the reset is still high. A decision that it reaches is loaded again at the first trellis step, before the
  decision memory is written, and the reset clears the path metrics.
- Bit 13 of the value that the frequency interpolator loads into its first tap when the coefficient is zero.
  The tap then holds 8192 instead of 0, but only when the coefficient loaded at the same edge is zero, and
  the tap is read only in the product with that coefficient. A bounded proof of the module with and
  without the change found no difference in five cycles; the unbounded proof ran out of time.
- In control logic, the bg tuner's candidate symbol not loaded at a loss of sync (the mux of
  ``candidate_symbol[1]`` under ``lose_now[1]``). The loss itself, its alarm and its restart are unchanged.
  The candidate is read only when a sweep finds the frame at offset 0, and the sweep that a loss requests
  tests offset 0 on the same stored products with the same threshold as the burst's check that failed. The
  next sweep that can find the frame comes from an unsynced burst, which loads the candidate again. Only a
  write of the time-reference threshold during the sweep could reach the stale value, and the interface
  specification gives such a write unspecified results. The ``restart`` run already holds a loss of sync on
  bg alone and passes with this change, so a further case of that kind would not catch it either.
- In control logic, the count of the estimator's clock gate never running down (``active_count``), as in the
  base's list above. LP's count runs on that gated clock itself, so the gate stays open from the first cell
  on, and its other gates keep their own enables. A wrong copy with this change passed the lock-step
  comparison of all twelve runs and ``cut_bursts`` on these tests. It is not kept in the folder.
- In control logic, the stage-3 token flag of the time-reference sweep stuck at 1, so the sweep sums also add
  a term in cycles without a token. A sweep issues its tokens in every cycle from its acceptance to its last
  offset, each offset's run starting with a token that clears the sums, and the hold register takes the sum
  at the stage-4 edge of the offset's last token, before any extra term is added. The extra terms therefore
  never reach a held sum. This one is traced by reading the RTL only; no wrong copy was run.
