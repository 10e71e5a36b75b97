Reference model and test cases
==============================

The reference model (``model/sardinia_model``) is written from this specification and predicts every output
of the block at its ports. It is a Python 3.11 package that needs numpy and the standard library, and it takes
the DRM facts from ``model/drm_tables.py``. ``model/gen_cases.py`` uses it to write the stimulus and the
expected outputs of every bench run into ``tests/cases/<run>/``, and ``model/check_model.py`` checks the model
itself.

Model
-----

The model has two halves. The transmitter side builds DRM frames and turns them into FFT cells and baseband
samples. The receiver side is an event model of the block. Every unit of this specification is a class that
acts at the cycles its section gives (``burst_end`` at b, frame-sync events at b+9, sweep results at W, the
tracker word at b+30, ``fac_valid`` at g+162, output cells 26 cycles after their input), so that the order of
outputs and the value of every status register at an AXI read follow from the same arithmetic as the RTL.

- The receiver path uses Python integers only, with the widths, floors, rounding constants and saturations of
  the unit sections. Floating point appears only in the transmitter and the channel.
- Memories are modelled by content, not by address. The cell store returns the counted burst four bursts
  back, and the gain reference returns the pilot of the symbol that its slot holds. The restart rule decides
  validity, so a valid output never uses data from before a restart.
- The latency (26 cycles), ``fac_valid`` (169 cycles after the last FAC cell with an idle decoder) and
  ``corr_valid`` (b+31) place outputs in time order. The bench measures the cycles itself.
- A core reset with ``test_mode`` high acts at the port's own edges, three cycles sooner than through the
  synchronizer at both assertion and release. The model refuses an AXI reset with ``test_mode`` high, for
  which the interface gives no edge count.
- ``FI_TAPS`` can be 2, 3 or 4 in the model. The cases use the default of four taps, because the bench cannot
  override it.
- An occupancy that the mode does not define takes the range and the boosted edge pilots of occupancy 3, but
  the count restarts on any change of the field as written, so a change from 3 to an undefined value restarts
  it although the range stays the same.
- The coherence test of the time-reference correlator passes only with an energy E of at least 64, in the
  sweep and in the frame-start check alike.

Signals and channel
-------------------

Each tuner's source builds frames with the gain, time and frequency references at their positions and phases,
a FAC block in the 65 FAC cells (good CRC, or one flipped CRC bit in the frames a run marks bad), and random
16-QAM or 4-QAM data elsewhere. The unused carriers carry zero. In the frames a run marks noisy, the FAC cells
get Gaussian noise of their own before the channel, so that the decoder works near its limit and single soft
values decide bits.

- One unit of amplitude is 512 in the 12-bit cells, so a boosted pilot through a gain of 1.5 stays inside the
  range, and a pilot estimate is about 4096 times the channel gain.
- The channel is applied per carrier and symbol. It has a gain and phase, a phase slope over carriers, a
  per-symbol phase step, a sinusoidal gain change, Gaussian noise and a residual frequency offset f. The
  nearest whole number of carriers in f moves the cells, and f rotates every symbol by 2 pi f (1 + Tg/Tu).
  Leakage between carriers is not modelled.
- The front end is modelled too. Before each burst the source takes the block's latest correction word and
  removes it from the true offset, so an integer offset found by the sweep and the tracker's loop act on the
  following bursts as they would in the receiver.
- Samples for the guard correlator come from an inverse FFT of the same frames with a cyclic prefix, scaled by
  420 per unit of amplitude, with noise, rounded and saturated to 16 bits. A stream of noise alone stands for
  a lost signal.

Scheduling
----------

The generator places every event on a cycle. Cells of a burst come every two cycles. Bursts of the two tuners
follow back to back or with gaps, and bursts of one tuner are at least 32 cycles apart. While a tuner is not
synced, its bursts are spaced so that a sweep (9P + 22 cycles after ``burst_end`` at ``offset_range`` 4) ends
before the next burst of that tuner, since a cell of the tuner abandons the sweep. Samples are at least 16
cycles apart on the shared port. Configuration writes fall between bursts. Only the broken bursts at the end
of the ``reset_core`` run break these rules, two of them with a write that the core sees inside the burst.
Every read outside the ``axi`` run is placed where its register holds the same value from four cycles before
the sampling edge to four after, and the generator fails when it does not.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10 10

   * - run
     - content
     - finding
     - cycles
     - msc out
   * - workload
     - fg in mode A and bg in mode D back to back for 80 bursts each, both synced, six good FAC blocks,
       correction words, samples of both tuners for activity
     - R6
     - 51,828
     - 21,255
   * - modes
     - fg alone through modes A (occupancy 5), B (2), C (5) and D (3) by configuration, each acquired and
       output from its first valid symbol, mode D from occupancy 3 to 5 without a mode change, then A (0
       and 4) and B (1 and 4). bg alone after it through A (2, then 1) and B (0, then 5).
     - R7, R9
     - 139,492
     - 16,292
   * - mode_c_channel
     - fg in mode C with a gain that changes by 35% over six symbols, a phase step of 0.12 rad per symbol
       and a phase slope
     - R1
     - 33,974
     - 6,811
   * - mode_d_min_gap
     - fg in mode D, occupancy 5, acquired with wide gaps and then 48 bursts with the first cell 32 cycles
       after the last
     - R2
     - 27,062
     - 8,950
   * - acquisition
     - fg with ``mode_auto`` sends mode C with an integer offset of +2, 4-QAM data and a phase slope, and
       the guard correlator decides the mode from samples. bg in mode B with an offset of -1. Both offsets are
       found, corrected and followed by sync, with status reads between the two steps. bg then takes
       ``mode_auto`` and changes to mode D, which its guard correlator finds from a noisy sample stream, with
       ``SYNC_STATUS`` and ``TIMING`` read after every window. Two windows of noise alone end its lock.
       bg's cells then turn to zero until it loses sync at its second frame start, and three more bursts
       leave room for a sweep. fg, alone and not synced in mode D, gets three bursts of zero cells and four of
       noise at 6 LSB per component, which rounds no product beyond one LSB, each followed by a sweep.
     - R3, S2
     - 227,570
     - 30,653
   * - fac
     - bg in mode D and fg in mode B with good and bad CRCs, alarms, counters and FAC words read back, and
       the two tuners' blocks 168 cycles apart. Four later fg frames carry FAC noise of 1.3 per component,
       so their words decode with errors that depend on single soft values. bg then changes to mode B one
       symbol behind fg, so that its FAC cells are written while fg's noisy blocks wait in their buffer.
     -
     - 88,636
     - 38,136
   * - reset_core
     - core reset in the middle of a bg burst, reads and a write during reset, a fg burst and a read in the
       first accepted cycle after it, and both tuners restarted and synced again. Then ``test_mode`` rises
       between bursts, traffic runs on unchanged, and a second core reset in a bg burst acts at the port's
       own edges, with a fg burst and a read at the release edge. Four broken bursts follow. fg, reset by its
       enable and not synced in mode D, sends a burst whose cell of carrier -14 is tagged bg, while bg is
       synced in mode D. The cell sits on a gain reference of bg's next symbol, and bg's stored symbol leaves
       four bursts later. Before each of the other three, its tuner is brought up from frame position 0. fg
       in mode B sends every cell from carrier -60 on one cycle early, so carrier -69 still leaves valid. bg
       in mode C sends a cell of carrier 70 two cycles after a complete burst, so only carriers 65 to 69 leave
       after the restart. bg in mode A at occupancy 0 sees occupancy 3 in the middle of a burst, which then
       ends incomplete at carrier 102. After the last two, bg is brought up again, so a dropped cell shows at
       its next valid output. Its next burst stops after carrier 61. Carriers 54 and 55 leave before the
       restart reaches them, so only the burst check drops them. Last, bg is brought up from frame position 0
       in mode D at occupancy 3 and sees occupancy 0 in the middle of a burst. The range does not change, so
       the burst is complete and counted with field 3, and the next burst restarts the count. bg's output
       returns six bursts later. Three bursts then come less than 32 cycles after their tuner's last cell.
       fg, brought up in mode A, sends the next symbol's whole burst 27 cycles after a complete one, which
       must end incomplete with no correction word and restart fg. bg, brought up in mode B, does the same
       17 cycles after a complete burst, whose carriers 100 to 103 must still leave with their own label.
       Last, fg is made fresh in mode D, and two cycles after a complete bg burst a bg cell at Kmin with bg's
       next symbol takes the place of fg's first cell. bg's last outputs keep their own cells or are
       dropped by the restart that follows.
     - R4, R5, S3
     - 130,539
     - 28,079
   * - reset_axi
     - AXI reset during traffic, a read in the first accepted cycle after it, bg's mode falling back to A
       with its mode-change alarm, then bg configured again
     - R4, S3
     - 48,748
     - 17,624
   * - restart
     - fg in mode A through a gap in ``fft_symbol``, a loss of sync (two frames without time references) and
       a change to mode B, bg through a change from mode C to D and a loss of sync in mode D, each tuner
       synced again. bg's occupancy is then written as 0, which mode D does not define, and its output
       returns six bursts later with occupancy 3's carriers and the estimates of its boosted edge pilots.
       bg then starts again in mode C at occupancy 3. Once its output is valid, the core sees occupancy 5
       five cycles after the last cell of a burst, and the next burst follows 32 cycles after that cell, so
       its output stays invalid from its first cell on.
     - R5, S1
     - 101,184
     - 30,432
   * - axi
     - collisions of a read and a write on one register, a W1C clear at the edge of a CRC alarm and one edge
       after it, a counter clear at the edge of a count and one edge before it, unmapped addresses, AW and W
       in either order, back-pressure on B and R, byte strobes, a write to a read-only register
     -
     - 74,639
     - 19,923
   * - tracker
     - fractional offsets of +0.03 (fg, mode A) and -0.045 carriers (bg, mode C) with ``kp_shift`` 1 and
       ``ki_shift`` 3, the words settling near 1,966 and -2,949
     -
     - 52,384
     - 21,622

The runs take about 951,000 cycles together, and the case files about 11 MB.

Self-check
----------

``model/check_model.py`` exits with a non-zero status on any failure. It checks:

- the FAC path (soft values, Viterbi, descrambling, CRC) on six blocks, clean and with noise, and a block with
  a wrong CRC,
- the pilot division of every gain reference against the known channel,
- the estimate and the CSI of a flat channel in every mode within 1%, and the first valid output in burst 8,
  6, 5 and 6 after the restart,
- the estimate under a phase slope on every carrier, band edges included, within 1%,
- the outputs of mode D with occupancy field 0 against those of field 3, and the first valid output in burst
  6 after the field changes from 0 to 3,
- the frame start and a planted integer offset in mode B with random data,
- no frame found and the correction word left at zero in mode D symbols of zero cells and of noise at 6 LSB,
  and a synced mode B tuner that loses sync when its cells fall silent,
- the guard correlator's mode and symbol timing on a mode C stream,
- the tracker settling on a planted fractional offset.

With ``--wrong-input`` each group of checks is fed one wrong stimulus (a rotated FAC cell order, a stronger
channel, a shifted carrier, a different offset, mode or frequency, real frames in place of silence), and the
script must then exit with a failure. With ``--cases`` the committed cases are also compared with a fresh generation.

Not covered
-----------

- Two FAC blocks cannot complete within one decode of each other with legal bursts (the last FAC cells of
  the two tuners are at least 168 cycles apart, and a decode takes 161), so the waiting path of the FAC front
  end is not reached.
- Every noisy FAC block is fg's and bg's blocks decode cleanly, so a fault that lets fg's soft values into
  bg's buffer shows only where it changes a clean decode.
- No run uses two or three interpolator taps.
- The locked bench runs have no incomplete burst followed closely by the next; ``cut_bursts`` has them but
  only the lock-step comparisons run it.
- An occupancy change before a burst at the shortest gap is run once, seen five cycles after the last cell.
  Other gaps from 4 to 30 cycles, and an AXI reset in such a gap, are not run.
- The guard correlator's symbol timing is only checked through reads of ``TIMING``, because no other unit
  uses it. The reads fall after each window of the bg stream in mode D and after the fg windows that find the
  frame, not after every window of every run.

Revision A1
-----------

A1's model and cases are patches to a copy of these files, which ``make a1-src`` builds in ``build/a1/src``.
The model's FAC decoder keeps F_t for each tuner as the CRC and alarms section gives it. It is cleared with the
rest of the core state at a core reset, and a restart or a dropped block never reaches it, because a dropped
block returns before the CRC check. ``ID_VALUE`` is 0x5346_0101.

With the A1 rule every failing block of the ``axi`` run is a single one, so its ``ALARM`` reads expect zero and
its clears at the edge of a CRC alarm no longer meet a rise. The ``fac`` run keeps two rises on fg, from its
noisy blocks, and none on bg. The new run ``alarm_a1`` takes over the clears at the alarm edge.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10 10

   * - run
     - content
     - finding
     - cycles
     - msc out
   * - alarm_a1
     - fg and bg in mode B, occupancy 0, with their blocks alternating, 22 reported blocks in all. The first
       block of each tuner fails, and the failing frames then give two and three failures in a row, single
       failures between passing blocks, and failures and passes of one tuner between those of the other.
       bg's failing block of frame 9 is dropped at the front end by a gap in ``fft_symbol`` after a pass.
       fg's passing block of frame 9 follows a failure and is dropped by a short burst whose restart falls
       in the cycle before its ``fac_valid``, so the decoder has finished it. A core reset follows with both
       F_t set, and every block after it fails. ``FAC_COUNT_FG``, ``FAC_COUNT_BG`` and ``ALARM`` are read
       after every block, and ``ALARM`` is then cleared. fg's first CRC alarm is cleared at the edge that
       raises it, and bg's one edge later.
     -
     - 91,945
     - 38,493

The run adds about 1.6 MB of case files, most of it cells and expected MSC words, because every block needs
whole frames of both tuners. To check that the A1 cases match the A1 generator, run ``make a1-src`` and then
``cd build/a1/src && python3 model/check_model.py --cases``.

Low-power derivative
--------------------

The base's model and generator write one more case, ``idle``, for LP's twelfth bench run; every other case is
unchanged, and the generator check covers ``idle`` too. The run brings fg up in mode C and bg in mode D at
occupancy 3, each with 2 x 1,280 samples at one every 16 cycles and one burst, its time-reference symbol, so
that the first sweep syncs both at offset 0; the generator stops if either tuner is not synced and locked.
Status, alarm and timing of both tuners are then read. The window follows: 58,992 cycles (24 x 2,458) with
one sample per tuner every 2,458 cycles, the two tuners interleaved, no cell, no access and no output, which
the generator checks from 64 cycles before the window on. After it each tuner sends one burst, the status
reads show both still synced and locked. ``window.toml`` in the case's folder gives the window's first
cycle and the cycle after its last (82,568 and 141,560), and both as times from the start of simulation at
8.474 ns (700,037.140 and 1,199,935.348 ns), which the idle power copies of the sign-off configurations read.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10 10

   * - run
     - content
     - finding
     - cycles
     - msc out
   * - idle
     - both tuners synced, then 24 samples per tuner at the real rate with no cells and the AXI port quiet,
       then a burst per tuner and status reads. No loss of sync, mode change, FAC block or MSC output.
     - LP-3
     - 142,916
     - 0

Incomplete bursts
-----------------

The generator writes ``cut_bursts`` for the lock-step comparisons of LP and the speed grade against the base;
it is no run of the locked bench list, and every other case is unchanged. fg starts in mode A and bg in mode C
at occupancy 3. In each of four rounds both tuners first sync and give output cells, then each tuner's burst
is cut and its next burst follows too soon. The last two rounds are in modes B and D.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - round
     - modes fg / bg
     - fg cut, next burst after
     - bg cut, next burst after
   * - 1
     - A / C
     - just after the middle gain pilot, 2 cycles
     - half the burst, 30 cycles
   * - 2
     - A / C
     - 2% of the burst, 12 cycles
     - just after the middle gain pilot, 6 cycles
   * - 3
     - B / D
     - 97% of the burst, 30 cycles
     - 10% of the burst, 2 cycles
   * - 4
     - B / D
     - just after the middle gain pilot, 20 cycles
     - just after the middle gain pilot, 16 cycles

The case ends with both tuners synced again and six more pairs of bursts: 54,530 cycles, 26,694 cells and
9,797 output cells. The generator stops if a tuner does not sync within 80 pairs or a next burst does not come
at its planned distance. Every next burst comes less than 32 cycles after the cut one's last cell, so its
first cell carries no ``c_first`` (input stage, Port registers). The cut burst's cells that leave before the
restart keep their own values, and the next burst ends incomplete.
